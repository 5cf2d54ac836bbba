# Data flows from south to north: SerDes pins, partitions, ingress band,
# macro row, stream units, host pins. Every position below is derived from
# the core outline and the partition and macro sizes found in the database.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr { [$core xMin] / double($dbu) }]
set core_east [expr { [$core xMax] / double($dbu) }]
set core_south [expr { [$core yMin] / double($dbu) }]

set die_east [expr { [[$block getDieArea] xMax] / double($dbu) }]

# Positions snap to 0.432 um in x (M5 and site pitch) and 2.16 um in y (M4
# and row pitch), so that block pins sit on the top's tracks.
proc snap { value step } {
  return [expr { round($value / $step) * $step }]
}

# Keep-outs are soft: global placement stays out, but the detailed placer
# may still use the rows, whose end caps sit inside them. Hard ones left
# those end caps off any row (DPL-0004).
proc keep_out { x1 y1 x2 y2 } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr { round($x1 * $dbu) }] \
    [expr { round($y1 * $dbu) }] [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]]
  $blockage setSoft
}

# PARTITIONS
# u_lane0 to u_lane3 west to east on the south edge, above a strip of rows
# for the SerDes port buffers, with a 12 um margin at each end and equal
# channels between them.
set strip 6.48
set end_margin 12.0
set lane_master [[$block findInst u_lane0] getMaster]
set lane_width [expr { [$lane_master getWidth] / double($dbu) }]
set lane_height [expr { [$lane_master getHeight] / double($dbu) }]
set lane_south [snap [expr { $core_south + $strip }] 0.27]
set channel [expr { ($die_east - 2 * $end_margin - 4 * $lane_width) / 3.0 }]
if { $channel > 12.0 } {
  utl::error FLW 821 "partition channels of [format %.1f $channel] um exceed 12 um: widen the partitions or narrow the die"
}
set lane_west {}
for { set lane 0 } { $lane < 4 } { incr lane } {
  set x [snap [expr { $end_margin + $lane * ($lane_width + $channel) }] 0.432]
  lappend lane_west $x
  place_macro -macro_name u_lane$lane -location [list $x $lane_south] -orientation R0
}

# Channels between partitions are narrower than a tap row needs.
for { set lane 0 } { $lane < 3 } { incr lane } {
  keep_out [expr { [lindex $lane_west $lane] + $lane_width }] $lane_south \
    [lindex $lane_west [expr { $lane + 1 }]] [expr { $lane_south + $lane_height }]
}

# MACRO ROW
# Ten SRAM pairs west to east: deskew bank k then elastic pair k. Bank k
# stores flat lanes 4k to 4k+3, and pair centres on a pitch of a tenth of the
# core keep each bank within half a pitch of its lanes. In each pair u_low is
# mirrored so that both macros face their pins into a 14 um channel, which
# holds the wrapper's registers and hold buffers.
set band 12.0
set pair_channel 14.04
set sram_master [[ord::get_db] findMaster fakeram7_256x34]
set sram_width [expr { [$sram_master getWidth] / double($dbu) }]
set sram_height [expr { [$sram_master getHeight] / double($dbu) }]
set row_south [snap [expr { $lane_south + $lane_height + $band }] 2.16]
set row_north [expr { $row_south + $sram_height }]

set wrappers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram7_256x34" } {
    continue
  }
  set wrapper [regsub {\.u_(low|high)$} [$inst getName] ""]
  if { [regexp {g_bank\\?\[(\d+)\\?\]} $wrapper -> index] } {
    dict set wrappers [expr { 2 * $index }] $wrapper
  } elseif { [regexp {g_pair\\?\[(\d+)\\?\]} $wrapper -> index] } {
    dict set wrappers [expr { 2 * $index + 1 }] $wrapper
  } else {
    utl::error FLW 822 "[$inst getName] is in neither a deskew bank nor an elastic pair"
  }
}
if { [dict size $wrappers] != 10 } {
  utl::error FLW 823 "expected ten SRAM pairs, found [dict size $wrappers]"
}

set pitch [expr { ($core_east - $core_west) / 10.0 }]
set pair_width [expr { 2 * $sram_width + $pair_channel }]
set edges [list $core_west]
for { set slot 0 } { $slot < 10 } { incr slot } {
  set wrapper [dict get $wrappers $slot]
  set west [snap [expr { $core_west + ($slot + 0.5) * $pitch - $pair_width / 2 }] 0.432]
  set east [expr { $west + $sram_width + $pair_channel }]
  place_macro -macro_name $wrapper.u_low -location [list $west $row_south] -orientation MY
  place_macro -macro_name $wrapper.u_high -location [list $east $row_south] -orientation R0
  lappend edges $west [expr { $east + $sram_width }]
}
lappend edges $core_east

# Gaps between pairs and at the row ends are under 14 um, so rows there
# would get no taps.
foreach { west east } $edges {
  if { $east - $west < 14.0 } {
    keep_out $west [expr { $row_south - 1.08 }] $east [expr { $row_north + 1.08 }]
  }
}

# PINS
# SerDes pins under their partition, with each rx_clk in the middle, right
# under the partition's own rx_clk pin. Host lanes on the north edge, AXI and
# core_clk on the west edge with core_clk at the trunk band, test pins on the
# east edge.
proc ports_matching { args } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

for { set lane 0 } { $lane < 4 } { incr lane } {
  set west [lindex $lane_west $lane]
  place_pin -pin_name rx_clk$lane -layer M5 -location [list [expr { $west + $lane_width / 2 }] 0] \
    -pin_size {0.024 0.288} -force_to_die_boundary
  set_io_pin_constraint -region bottom:$west-[expr { $west + $lane_width }] \
    -pin_names [ports_matching rx_rst_n$lane rx_data$lane*]
}

set trunk [expr { $lane_south + $lane_height + $band / 2 }]
place_pin -pin_name core_clk -layer M4 -location [list 0 $trunk] -pin_size {0.288 0.024} \
  -force_to_die_boundary
set_io_pin_constraint -region left:* -pin_names [ports_matching core_rst_n axi_* ctl_phase]
set_io_pin_constraint -region top:* -pin_names [ports_matching host_*]
set_io_pin_constraint -region right:[format %.2f $row_north]-[format %.2f [expr { $row_north + 30.0 }]] \
  -pin_names [ports_matching test_mode scan_*]
