# SCAN CHAINS
# Every SDFH is put on the chain of its clock domain, in placement order, with
# its SI on the previous flop's QN. The chains hold no lockup latches, so a
# chain never leaves its domain. ORFS sources this file inside a proc, so the
# procs below take every object they need as an argument.

set block [ord::get_db_block]
set design [$block getName]

# CHAIN PLAN
# Scan bit and domain of each chain that the level stitches itself. A domain
# with several bits is split between them in equal parts. The partition chains
# of the top pass through in the RTL and are not touched here.
set plans {
  lane_rx      {0 rx_clk 1 core_clk}
  callisto_mlg {8 core_clk 9 core_clk 10 ctl_clk}
}
if { ![dict exists $plans $design] } {
  utl::error FLW 861 "scan_stitch: no chain plan for $design"
}
set plan [dict get $plans $design]

# The top's chains cross the die, so they come back to their ports.
set returning [expr { $design == "callisto_mlg" }]

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The root of a clock net: an input port, or the ctl_clk mux. Clock gates,
# buffers and inverters are passed through. Returns the root and the number
# of inversions, or an empty root and the cell that stopped the trace.
proc scan_clock_root { net } {
  set inversions 0
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      return [list "" "undriven net [$net getName]"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match *u_ctl_mux* [$inst getName]] && [string match AO22* $master] } {
      return [list ctl_clk $inversions]
    }
    switch -glob -- $master {
      ICG* { set input CLK }
      BUF* - HB* { set input A }
      INV* {
        set input A
        incr inversions
      }
      default {
        return [list "" "[$inst getName] ($master)"]
      }
    }
    set net [[$inst findITerm $input] getNet]
    if { $net == "NULL" } {
      return [list "" "[$inst getName]/$input is open"]
    }
  }
  return [list "" "a clock path deeper than 32 cells"]
}

proc scan_port_place { block bterm } {
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    utl::error FLW 862 "scan_stitch: port [$bterm getName] is not placed"
  }
  set box [[lindex $pins 0] getBBox]
  set die [$block getDieArea]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set gaps [list \
    [list west [expr { $x - [$die xMin] }]] \
    [list east [expr { [$die xMax] - $x }]] \
    [list south [expr { $y - [$die yMin] }]] \
    [list north [expr { [$die yMax] - $y }]]]
  set side [lindex [lsort -integer -index 1 $gaps] 0 0]
  return [list $side $x $y]
}

# Along is the axis that a band runs on, across the one that bands stack on.
proc scan_axes { side x y } {
  if { $side in {east west} } {
    return [list $x $y]
  }
  return [list $y $x]
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
if { [llength $flops] == 0 } {
  utl::error FLW 863 "scan_stitch: $design has no SDFH flops"
}

# TIED OUTPUTS
# Each scan_out must still reach back to the tie of the RTL, through the
# port buffers that the flow may have added. The pin or buffer input next to
# the tie is the one that the chain takes over, and a port without a tie
# means that the level is stitched already.
set ties [dict create]
dict for { bit domain } $plan {
  foreach port {scan_in scan_out} {
    if { [$block findBTerm "$port\[$bit\]"] == "NULL" } {
      utl::error FLW 867 "scan_stitch: $design has no port $port\[$bit\]"
    }
  }
  set load [$block findBTerm "scan_out\[$bit\]"]
  set tied [$load getNet]
  while { 1 } {
    if { $tied == "NULL" || [scan_driver $tied] == "NULL" } {
      utl::error FLW 870 "scan_stitch: scan_out\[$bit\] has no driver"
    }
    set driver [[scan_driver $tied] getInst]
    set master [[$driver getMaster] getName]
    if { [string match TIE* $master] } {
      break
    }
    if { ![string match BUF* $master] && ![string match HB* $master] } {
      utl::error FLW 871 "scan_stitch: scan_out\[$bit\] is driven by [$driver getName] ($master),\
        not by a tie, so the chains look stitched already"
    }
    set load [$driver findITerm A]
    set tied [$load getNet]
  }
  dict set ties $bit [list $load $tied $driver]
}

# DOMAINS
set wanted [lsort -unique [dict values $plan]]
set roots [dict create]
set members [dict create]
set unknown {}
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" } {
    lappend unknown "[$inst getName] (no clock)"
    continue
  }
  set key [$net getName]
  if { ![dict exists $roots $key] } {
    dict set roots $key [scan_clock_root $net]
  }
  lassign [dict get $roots $key] root detail
  if { $root == "" } {
    lappend unknown "[$inst getName] (clock stops at $detail)"
  } elseif { $detail % 2 != 0 } {
    lappend unknown "[$inst getName] (falling edge of $root)"
  } elseif { $root ni $wanted } {
    lappend unknown "[$inst getName] (on $root, which has no chain)"
  } else {
    dict lappend members $root $inst
  }
}
if { [llength $unknown] > 0 } {
  utl::error FLW 865 "scan_stitch: [llength $unknown] flops fit no chain: [join [lrange $unknown 0 4] {, }]"
}

# UNITS
# A synchronizer's stages stay together in stage order, so that its first
# stage is followed by its second and never ends a chain, and its output gets
# no load beyond the next stage's SI.
set dbu [$block getDbUnitsPerMicron]
set units [dict create]
foreach domain $wanted {
  if { ![dict exists $members $domain] } {
    utl::error FLW 866 "scan_stitch: no flop is clocked by $domain"
  }
  set groups [dict create]
  foreach inst [dict get $members $domain] {
    set name [$inst getName]
    if { [regexp {^(.*)stages_q\\?\[(\d+)\\?\](.*)$} $name -> prefix stage suffix] } {
      dict lappend groups "$prefix|$suffix" [list $stage $inst]
    } else {
      dict lappend groups $name [list 0 $inst]
    }
  }
  set domain_units {}
  dict for { key staged } $groups {
    set insts {}
    set sum_x 0.0
    set sum_y 0.0
    foreach item [lsort -integer -index 0 $staged] {
      set inst [lindex $item 1]
      set box [$inst getBBox]
      set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
      set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
      lappend insts $inst
    }
    set count [llength $insts]
    lappend domain_units [list $key [expr { $sum_x / $count }] [expr { $sum_y / $count }] $insts]
  }
  dict set units $domain $domain_units
}

# ORDER
# Each chain is a serpentine over bands of its flops' bounding box. The band
# count is even, so that a chain starts and ends on its ports' side, and the
# band pitch is sqrt(3 A / n), which balances the runs along the bands against
# the steps between neighbours inside a band. A returning chain takes every
# second band on the way out and the others on the way back, so that it also
# ends next to its ports and not in the far band.
proc scan_serpentine { units side port_x port_y returning } {
  set port_across [lindex [scan_axes $side $port_x $port_y] 1]
  set alongs {}
  set acrosses {}
  foreach unit $units {
    lassign [scan_axes $side [lindex $unit 1] [lindex $unit 2]] along across
    lappend alongs $along
    lappend acrosses $across
  }
  set across_low [tcl::mathfunc::min {*}$acrosses]
  set across_high [tcl::mathfunc::max {*}$acrosses]
  set span_along [expr { max(1.0, [tcl::mathfunc::max {*}$alongs] - [tcl::mathfunc::min {*}$alongs]) }]
  set span_across [expr { max(1.0, $across_high - $across_low) }]
  set pitch [expr { sqrt(3.0 * $span_along * $span_across / [llength $units]) }]
  set bands [expr { max(1, round($span_across / $pitch)) }]
  if { $bands % 2 != 0 } {
    incr bands
  }

  # The first band leaves the port's edge, and bands stack away from the
  # end of the box nearer the port.
  set outward [expr { $side in {east north} ? -1 : 1 }]
  set from_low [expr { abs($port_across - $across_low) <= abs($port_across - $across_high) }]
  set keyed {}
  foreach unit $units {
    lassign [scan_axes $side [lindex $unit 1] [lindex $unit 2]] along across
    set band [expr { min($bands - 1, int(($across - $across_low) * $bands / $span_across)) }]
    if { !$from_low } {
      set band [expr { $bands - 1 - $band }]
    }
    set direction [expr { $band % 2 == 0 ? $outward : -$outward }]
    set rank $band
    if { $returning && $band % 2 == 0 } {
      set rank [expr { $band / 2 }]
      set direction [expr { $rank % 2 == 0 ? $outward : -$outward }]
    } elseif { $returning } {
      set leg [expr { ($bands - 1 - $band) / 2 }]
      set rank [expr { $bands / 2 + $leg }]
      set direction [expr { ($bands / 2 - 1 + $leg) % 2 == 0 ? -$outward : $outward }]
    }
    lappend keyed [list $rank [expr { $direction * $along }] $across [lindex $unit 0] $unit]
  }
  set keyed [lsort -dictionary -index 3 $keyed]
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set order {}
  foreach item $keyed {
    lappend order [lindex $item 4]
  }
  return $order
}

set chains [dict create]
foreach domain $wanted {
  set bits {}
  dict for { bit bit_domain } $plan {
    if { $bit_domain == $domain } {
      lassign [scan_port_place $block [$block findBTerm "scan_in\[$bit\]"]] side x y
      lappend bits [list $bit $side $x $y]
    }
  }

  # A domain with several chains is cut across its bands, the chain whose
  # scan_in sits lowest across taking the low part.
  set side [lindex $bits 0 1]
  set keyed {}
  foreach unit [dict get $units $domain] {
    lassign [scan_axes $side [lindex $unit 1] [lindex $unit 2]] along across
    lappend keyed [list $across $along [lindex $unit 0] $unit]
  }
  set keyed [lsort -dictionary -index 2 $keyed]
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -real -index 0 $keyed]
  set total 0
  foreach item $keyed {
    incr total [llength [lindex $item 3 3]]
  }
  set across_keyed {}
  foreach item $bits {
    lappend across_keyed [list [lindex [scan_axes $side [lindex $item 2] [lindex $item 3]] 1] $item]
  }
  set count [llength $bits]
  set taken 0
  set part 0
  foreach entry [lsort -real -index 0 $across_keyed] {
    lassign [lindex $entry 1] bit bit_side x y
    incr part
    set limit [expr { ($total * $part + $count - 1) / $count }]
    set slice {}
    while { $taken < $limit && [llength $keyed] > 0 } {
      set unit [lindex $keyed 0 3]
      set keyed [lrange $keyed 1 end]
      lappend slice $unit
      incr taken [llength [lindex $unit 3]]
    }
    if { [llength $slice] == 0 } {
      utl::error FLW 868 "scan_stitch: chain $bit on $domain would be empty"
    }
    set order {}
    foreach unit [scan_serpentine $slice $bit_side $x $y $returning] {
      lappend order {*}[lindex $unit 3]
    }

    # A first stage whose later stages were optimized away could come last,
    # so it moves to the head of the chain.
    if { [regexp {stages_q\\?\[0\\?\]} [[lindex $order end] getName]] } {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    dict set chains $bit [list $domain $order]
  }
}

# CONNECT
# SI of each flop goes to the previous QN. The last QN takes over the net that
# the RTL tied low, ahead of any port buffer that the flow has added.
set released {}
dict for { bit chain } $chains {
  lassign $chain domain order
  set last [lindex $order end]
  if { [regexp {stages_q\\?\[0\\?\]} [$last getName]] } {
    utl::error FLW 869 "scan_stitch: chain $bit would end on synchronizer stage [$last getName]"
  }

  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $scan_in connect $net
  }
  set index 0
  foreach inst $order {
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      lappend released [$si getNet]
    }
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_chain${bit}_$index"]
      $qn connect $net
    }
    incr index
  }

  lassign [dict get $ties $bit] load tied tie
  $load disconnect
  $load connect $net
  if { [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0 } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
}

# PORT BUFFERS
# Each scan port gets a buffer of its own, as the flow gives every other port
# in global placement, before the chains existed. A scan_in buffer stands
# beside its pin. A scan_out buffer stands beside the last flop, so that the
# wire to the pin loads the buffer and not the flop's functional output.
proc scan_port_buffer { block box name } {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set core [$block getCoreArea]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set port_buffers 0
dict for { bit chain } $chains {
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set port_net [$scan_in getNet]
  set loads [$port_net getITerms]
  if { [llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] == "SI" } {
    set buffer [scan_port_buffer $block [[lindex [$scan_in getBPins] 0] getBBox] scan_in_buffer_$bit]
    set buffered [odb::dbNet_create $block scan_in_buffered_$bit]
    set first [lindex $loads 0]
    $first disconnect
    $first connect $buffered
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered
    incr port_buffers
  }

  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set chain_net [$scan_out getNet]
  set driver [scan_driver $chain_net]
  if { $driver != "NULL" && [[$driver getMTerm] getName] == "QN" } {
    set buffer [scan_port_buffer $block [[$driver getInst] getBBox] scan_out_buffer_$bit]
    set buffered [odb::dbNet_create $block scan_out_buffered_$bit]
    $scan_out disconnect
    $scan_out connect $buffered
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $buffered
    incr port_buffers
  }
}
utl::info FLW 874 "scan_stitch: $port_buffers scan port buffers added"

# BUFFERS LEFT WITHOUT LOADS
# Placement repair splits large D nets into buffer trees, and a branch may
# have fed SI pins only.
set removed 0
foreach net [lsort -unique $released] {
  while { [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 } {
    set driver [[lindex [$net getITerms] 0] getInst]
    if { ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]] } {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if { $input == "NULL" } {
      break
    }
    set net $input
  }
}
utl::info FLW 873 "scan_stitch: $removed buffers that fed only SI pins removed"

# REPAIR
# The placement repair ran before the chains existed, so each QN now drives a
# new SI wire that nothing has sized or buffered. The new and freed cells are
# then legalized.
global_connect
estimate_parasitics -placement
repair_design_helper
detailed_placement

# SUMMARY
foreach bit [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $bit] domain order
  set length 0.0
  set previous [[$block findBTerm "scan_in\[$bit\]"] getBPins]
  set previous_box [[lindex $previous 0] getBBox]
  foreach inst $order {
    set box [$inst getBBox]
    set length [expr { $length + abs([$box xMin] - [$previous_box xMin]) + abs([$box yMin] - [$previous_box yMin]) }]
    set previous_box $box
  }
  utl::info FLW 872 [format "scan_stitch: chain %d on %s, %d flops, %.0f um, first %s, last %s" \
    $bit $domain [llength $order] [expr { $length / $dbu }] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
