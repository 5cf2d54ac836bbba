# CLOCK INSERTION
# Latency and skew of each built tree at both corners, with the level's SDC
# and placement parasitics.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $::env(REPORT_FILE) w]
foreach corner {slow fast} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    tee -variable latency -quiet [list report_clock_latency -clocks $name -scenes $corner]
    puts $report "$corner $name\n$latency"
  }
  set mean [mean_clock_arrival core_clk $corner]
  puts $report [format "%s core_clk mean arrival at the registers: %.1f ps\n" $corner $mean]
}
close $report
puts [exec cat $::env(REPORT_FILE)]
