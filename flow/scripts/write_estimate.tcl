# ESTIMATED PARASITICS
# Netlist and placement-estimated SPEF of a placed or clock tree database,
# so that the flat timing session can run before routing.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ESTIMATE_ODB)
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

file mkdir [file dirname $::env(ESTIMATE_SPEF)]
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
write_verilog -remove_cells [find_physical_only_masters] $::env(ESTIMATE_VERILOG)
