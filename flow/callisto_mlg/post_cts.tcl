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

# SCAN ENABLE AND TEST MODE
# Every repair before this one saw scan_en held at 0 and left it one net of
# about 15,900 pins, over 1 us of slew, which the final electrical check
# fails and on which the flow's antenna check after detailed routing stalls
# (r08). test_mode, held at 0 or 1 in every mode, ran unbuffered from its
# east-edge pin to the ctl_clk mux at the west end at 1.5 ns of slew (r09).
# With their case analysis lifted, repair_design buffers both; test_mode's
# is put back afterwards, as the functional SDC has it.
proc port_loads { port } {
  return [llength [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]]
}
unset_case_analysis [get_ports test_mode]
set scan_en_loads [port_loads scan_en]
repair_design_helper
set scan_en_after [port_loads scan_en]
set_case_analysis 0 [get_ports test_mode]
utl::info FLW 844 "post_cts: scan_en port net from $scan_en_loads to $scan_en_after loads,\
  test_mode port net [port_loads test_mode] loads"
if { $scan_en_after > 64 } {
  utl::error FLW 845 "post_cts: scan_en still drives $scan_en_after pins from its port"
}

# The hold repair and the ctl_clk allowance are shared with post_grt.tcl.
source [file join [file dirname [info script]] repair.tcl]
ctl_hold_allowance 1

# SETUP
# Routing cost r08 up to 71 ps of setup on the stream queue and deskew paths
# after the tree step had met timing on placement parasitics, so the tree
# step repairs to a margin of its own.
repair_timing_helper -setup -setup_margin $::env(CTS_SETUP_SLACK_MARGIN)

repair_hold

detailed_placement
estimate_parasitics -placement
