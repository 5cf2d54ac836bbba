# HOLD AND SETUP ON GLOBAL-ROUTE PARASITICS
# The flow's repair after global routing is skipped at the top (see
# config.mk), and the tree step repairs on placement parasitics. Routed,
# r08 missed hold by up to 30 ps inside core_clk (register and SRAM data
# inputs, 54 scan inputs among them) and setup by 71 ps, since the routed
# clock and data wires were slower than their estimates. This step repairs
# again on the global routes: slew and capacitance, then hold as at the tree
# step, then setup where it is under a margin, and routes the changed nets
# again.
# The hold repair is shared with post_cts.tcl.
source [file join [file dirname [info script]] repair.tcl]

proc worst_slack_ps { kind } {
  return [format %.1f [worst_slack -$kind]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
utl::info FLW 846 "post_grt: before repair, setup [worst_slack_ps max] ps, hold [worst_slack_ps min] ps"

global_route -start_incremental
# Slew and capacitance first: the configuration nets from the register block
# to the partitions were up to 0.38 ns of slew routed (r09), which the timing
# repair alone left.
repair_design_helper
repair_hold
if { [worst_slack -max] < $::env(GRT_SETUP_SLACK_MARGIN) } {
  repair_timing_helper -setup -setup_margin $::env(GRT_SETUP_SLACK_MARGIN)
}
detailed_placement
# The repaired placement is kept, so that a failed reroute can be followed by
# a global route from it rather than by the repair again.
write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt

estimate_parasitics -global_routing
utl::info FLW 847 "post_grt: after repair, setup [worst_slack_ps max] ps, hold [worst_slack_ps min] ps"
write_guides $::env(RESULTS_DIR)/route.guide
