# Timing view of a hardened level for one corner (CORNERS holds exactly one),
# from the routed database and its extracted parasitics. Run once per corner,
# each in a session of its own: with several corners loaded, every view gets
# the slow corner's clock-to-output.

source $::env(SCRIPTS_DIR)/load.tcl

if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 851 "write_views: CORNERS must hold one corner, not '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
set source_stem $::env(VIEW_SOURCE)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$source_stem.odb

# VIEW CONSTRAINTS
# The functional SDC without its driving cells, whose delay would be counted
# into every arc of the view, and without its derate, which the level above
# applies to the view's arcs. Scan and test controls stay at 0, so the view
# holds no scan input arcs: with scan_en free, its hold arcs from scan_in took
# the rx_clk period (3.9 ns). The chains inside are timed in the level's own
# shift mode.
set sdc_in [open $::env(BLOCK_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $::env(OBJECTS_DIR)/views_$view_corner.sdc
set sdc_out [open $view_sdc w]
set dropped 0
foreach line [split $sdc_text "\n"] {
  if { [regexp {^\s*(set_driving_cell|set_timing_derate)\s} $line] } {
    incr dropped
    continue
  }
  puts $sdc_out $line
}
close $sdc_out
if { $dropped < 3 } {
  utl::error FLW 852 "write_views: expected driving cell and derate lines in $::env(BLOCK_SDC)"
}

set ::clock_tree_built 1
read_sdc $view_sdc
source $::env(LAYER_PARASITICS_FILE)

if { [string match 6_* $source_stem] } {
  read_spef $::env(RESULTS_DIR)/$source_stem.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# write_timing_model counts a clock's source latency into the model.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEW_DIR)
write_timing_model -scene $view_corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
if { $view_corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
