# PARASITICS
# Clock nets are estimated on M5 (19 ohm/um) rather than the platform's
# blended 51 ohm/um, which overstates insertion on a BUFx12 tree.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
