# SUPPLY CHECK
# The stock flow leaves check_power_grid off. Every supply pin must be on a
# supply net, and every supply net must reach its pins through the grid, so
# that an unconnected supply stops the flow. Until detailed placement only
# the fixed instances (macros, taps) are judged, because other cells are not
# on rows yet.

# Cells added since the grid was built take their supply from the stored
# global connection rules, as they will in the flow's later stages.
global_connect

set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $loose] > 0 } {
  utl::error FLW 813 "[llength $loose] supply pins are on no net: [lrange $loose 0 9]"
}

set placed [expr { [info exists ::env(CHECK_PLACED)] && $::env(CHECK_PLACED) }]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  set scope [expr { $placed ? "" : "-floorplanning" }]
  if { [catch { check_power_grid -net $name {*}$scope } result] || $result == 0 } {
    utl::error FLW 811 "supply net $name fails check_power_grid: $result"
  }
  utl::info FLW 812 "supply net $name reaches every [expr { $placed ? {} : {fixed } }]instance"
}
