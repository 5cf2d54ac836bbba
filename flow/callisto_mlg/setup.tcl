# PARASITICS
# Clock nets are estimated on M5 (19 ohm/um) rather than the platform's
# blended 51 ohm/um. The platform gives M8 and M9 no resistance, which stops
# the drop analysis, so they get the extraction rules' values.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
