# SRAM CLOCKS
# Each SRAM clock pin gets a BUFx12 of its own beside it, fed from the net
# that feeds the nearest register leaf buffer, so that it stands at the same
# depth of the tree as the registers around it. The pin's 25 fF would slow a
# register leaf down if it were hung on one.
set block [ord::get_db_block]
set leaf_buffers {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_leaf_*_clock_tap_* [$inst getName]] } {
    lappend leaf_buffers $inst
  }
}
if { [llength $leaf_buffers] == 0 } {
  utl::error FLW 843 "post_cts: no leaf buffer below the clock taps"
}

set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set nearest NULL
  set best 1e12
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $distance < $best } {
      set best $distance
      set nearest $leaf
    }
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master clock_sram_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_sram_${index}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr index
}
global_connect
utl::info FLW 842 "post_cts: [llength $::sram_clock_pins] SRAM clock pins on leaf buffers of their own"

# PORT BUDGETS AFTER THE TREE
# As in flow/scripts/post_cts.tcl: the SDC is read again with the tree built,
# scan_en is let free so that the chains get hold repair, and timing is
# repaired at both corners.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

repair_timing_helper -setup

# HOLD
# An SI wire between neighbouring flops leaves 10 to 20 ps of hold slack at
# the fast corner, under the flow's 20 ps margin, so the full margin would put
# a buffer on almost every SI pin. Functional endpoints are repaired first
# with the full margin, the scan inputs then with a margin of their own.
set scan_inputs [get_pins -quiet */SI]
set_false_path -hold -to $scan_inputs
repair_timing_helper -hold
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) -verbose

detailed_placement
estimate_parasitics -placement
