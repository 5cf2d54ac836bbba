# core_clk is carried from its west pin along the trunk band by a placed
# BUFx12 trunk: repeaters to the middle of the die, then three levels of a
# balanced binary tree to eight taps. Each tap drives the registers of its
# eighth of the die, and the tree builder only builds below the taps, the
# clock gates and the ctl_clk root. Clock gates and the partitions' core_clk
# pins carry a delay of their own and are fed from the net ahead of the taps,
# one stage early. The ctl_clk divider is clocked next to the pin.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
set core [$block getCoreArea]
set core_west [expr { [$core xMin] / double($dbu) }]
set core_east [expr { [$core xMax] / double($dbu) }]

set clock_net [$block findNet core_clk]
set clock_port [$block findBTerm core_clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set trunk_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu }]

proc trunk_buffer { name x y input_net } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $::trunk_buffer_master $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}
set ::trunk_buffer_master $buffer_master

# SINKS
# Every load of the pin net is sorted before the net is split.
set partition_pins {}
set early_pins {}
set ctl_pins {}
set sram_pins {}
set leaf_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if { $master == "lane_rx" } {
    lappend partition_pins $iterm
  } elseif { $master == "fakeram7_256x34" } {
    lappend sram_pins $iterm
  } elseif { [string match ICG* $master] } {
    lappend early_pins $iterm
  } elseif { [string match "*ctl_mux*" [$inst getName]] || [string match "*ctl_divider*" [$inst getName]] } {
    lappend ctl_pins $iterm
  } elseif { [string match SDF* $master] && $pin == "CLK" } {
    lappend leaf_pins $iterm
  } else {
    utl::error FLW 831 "clock_tree: core_clk load [$inst getName]/$pin ($master) is of no known kind"
  }
}
if { [llength $partition_pins] != 4 || [llength $sram_pins] != 20 } {
  utl::error FLW 832 "clock_tree: expected 4 partition and 20 SRAM clock pins, found\
    [llength $partition_pins] and [llength $sram_pins]"
}
if { [llength $ctl_pins] != 2 } {
  utl::error FLW 835 "clock_tree: expected the ctl_clk divider and mux on core_clk, found [llength $ctl_pins] pins"
}
foreach iterm [concat $partition_pins $early_pins $ctl_pins $sram_pins $leaf_pins] {
  $iterm disconnect
}

# The SRAM clock pins get leaf buffers of their own once the tree is built
# (POST_CTS_TCL). On a tap net the tree builder gives them a shallow macro
# tree, which clocked them 80 ps ahead of the registers, and an extra root
# buffer to the registers.
set ::sram_clock_pins {}
foreach iterm $sram_pins {
  lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# TRUNK
# Repeaters at equal steps of at most 95 um from the pin to the middle of
# the die. At 60 um steps (r09) each BUFx12 stage took about 40 ps at SS,
# almost all of it the buffer's own delay, so the longer step takes two
# stages and about 60 ps out of every core_clk sink's insertion.
set middle [expr { ($core_west + $core_east) / 2.0 }]
set span [expr { $core_east - $core_west }]
set start [expr { $core_west + 1.0 }]
set steps [expr { int(ceil(($middle - $start) / 95.0)) }]
set net $clock_net
set trunk_nets {}
set trunk_positions {}
for { set index 0 } { $index <= $steps } { incr index } {
  set x [expr { $start + $index * ($middle - $start) / $steps }]
  set net [trunk_buffer clock_trunk_$index $x $trunk_y $net]
  lappend trunk_nets $net
  lappend trunk_positions $x
}

# Three balanced levels, at a quarter, an eighth and a sixteenth of the span
# from each parent.
set level_nets [list [list $middle $net]]
set level 0
foreach fraction {0.25 0.125 0.0625} {
  incr level
  set next {}
  foreach entry $level_nets {
    lassign $entry x parent
    foreach side {-1 1} {
      set child_x [expr { $x + $side * $fraction * $span }]
      set name clock_branch_${level}_[llength $next]
      lappend next [list $child_x [trunk_buffer $name $child_x $trunk_y $parent]]
    }
  }
  set level_nets $next
}

# TAPS
# Each eighth of the die gets one tap buffer on its branch net.
set tap_nets {}
set tap_positions {}
foreach entry $level_nets {
  lassign $entry x branch_net
  lappend tap_nets [trunk_buffer clock_tap_[llength $tap_nets] $x $trunk_y $branch_net]
  lappend tap_positions $x
}

proc nearest_entry { x positions } {
  set best 0
  set best_distance 1e9
  set index 0
  foreach position $positions {
    set distance [expr { abs($position - $x) }]
    if { $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc pin_x { iterm } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
}

foreach iterm $leaf_pins {
  set tap [nearest_entry [pin_x $iterm] $tap_positions]
  $iterm connect [lindex $tap_nets $tap]
}

# EARLY SINKS
# Clock gates take the branch net ahead of their tap, which absorbs the gate,
# so their registers arrive with the tap's own. A gate of at most 500
# registers gets a tree one level shallower than a tap's, and its registers
# ran 10 to 20 ps ahead of the earliest tap's in r09, so it is fed through a
# BUFx12 of its own beside it. On the tap net instead (r11a), the tree
# builder split each such tap's registers onto a tree a level deeper, and
# both came out late. Each partition pin gets a buffer of its own next to it
# on the branch net, so the partition's own insertion runs in parallel with
# the top's leaf tree.
set fed_gates 0
foreach iterm $early_pins {
  set tap [nearest_entry [pin_x $iterm] $tap_positions]
  set branch_net [lindex [lindex $level_nets $tap] 1]
  set gate [$iterm getInst]
  set gated_net [[$gate findITerm GCLK] getNet]
  if { [llength [$gated_net getITerms]] <= 501 } {
    set location [$gate getLocation]
    set name clock_gate_feed_$fed_gates
    set branch_net [trunk_buffer $name [expr { [lindex $location 0] / double($dbu) }] \
      [expr { [lindex $location 1] / double($dbu) }] $branch_net]
    incr fed_gates
  }
  $iterm connect $branch_net
}
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set tap [nearest_entry $x $tap_positions]
  set name clock_[$inst getName]
  set net [trunk_buffer $name $x $trunk_y [lindex [lindex $level_nets $tap] 1]]
  $iterm connect $net
}

# CTL_CLK ENTRY
# The divider is clocked from the first trunk repeater, so that ctl_clk does
# not run to the middle of the die and back. With both corners loaded, the
# timer takes the latency up to the divider from the other corner, and this
# keeps that error to about 15 ps. The divider, its inverter and the mux are
# moved next to the repeater, and the inverter, which drives a clock, is
# upsized.
set divider NULL
set mux NULL
foreach iterm $ctl_pins {
  set inst [$iterm getInst]
  if { [string match "*ctl_divider*" [$inst getName]] } {
    set divider $inst
  } else {
    set mux $inst
    set bypass_pin $iterm
  }
}
if { $divider == "NULL" || $mux == "NULL" } {
  utl::error FLW 836 "clock_tree: the ctl_clk divider or mux is missing from core_clk"
}
set inverter NULL
foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]] } {
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if { [$load getInst] == $mux } {
        set inverter $inst
      }
    }
  }
}
if { $inverter == "NULL" } {
  utl::error FLW 837 "clock_tree: no inverter between [$divider getName] and [$mux getName]"
}

set entry_x [expr { [lindex $trunk_positions 0] + 3.0 }]
set entry_y [expr { $trunk_y - 2.0 }]
foreach inst [list $divider $inverter $mux] {
  $inst setLocation [expr { round($entry_x * $dbu) }] [expr { round($entry_y * $dbu) }]
  $inst setPlacementStatus PLACED
  set entry_x [expr { $entry_x + 2.0 }]
}
replace_cell [$inverter getName] INVx4_ASAP7_75t_L
[$divider findITerm CLK] connect [lindex $trunk_nets 0]

# In shift mode the mux passes core_clk. Its bypass input is taken from the
# second trunk repeater, which stands in for the divider's clock-to-output and
# the inverter, so that ctl_clk arrives at about the same time in both modes.
set bypass_stage 1
set bypass_net [trunk_buffer clock_ctl_bypass [lindex $trunk_positions $bypass_stage] \
  [expr { $trunk_y - 2.0 }] [lindex $trunk_nets $bypass_stage]]
$bypass_pin connect $bypass_net

# The ctl_clk registers sit at the west end, next to the entry, and a local
# tree alone would clock them about 200 ps ahead of the core_clk registers.
# Three BUFx4 at the root, about 25 ps each, keep them about 130 ps ahead,
# as in r09 with five before the trunk was shortened, which leaves more
# slack on the status reads into ctl_clk and less hold to repair on the paths
# out of it.
set ctl_net [[$mux findITerm Y] getNet]
set ctl_loads {}
foreach iterm [$ctl_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend ctl_loads $iterm
  }
}
foreach iterm $ctl_loads {
  $iterm disconnect
}
set ::trunk_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set net $ctl_net
for { set index 0 } { $index < 3 } { incr index } {
  set net [trunk_buffer clock_ctl_$index [expr { $entry_x + 4.0 * $index }] [expr { $trunk_y + 2.0 }] $net]
}
set ::trunk_buffer_master $buffer_master
foreach iterm $ctl_loads {
  $iterm connect $net
}
set ctl_root $net

# TREE BUILDER
# Only the taps, the gated clocks and the ctl_clk root get trees.
set tree_nets {}
foreach net $tap_nets {
  lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [$ctl_root getName]

global_connect

# The net names go to the tree builder as one plain string, since it splits
# the argument on spaces and a Tcl list would brace the escaped names.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]
utl::info FLW 834 "clock_tree: [llength $tap_nets] taps, [llength $early_pins] clock gates\
  ($fed_gates through a feed buffer),\
  [llength $partition_pins] partition pins, [llength $leaf_pins] leaf sinks,\
  [llength $tree_nets] nets for the tree builder"
