# THRESHOLD SWAP ON A ROUTED DATABASE
# Setup that the routed and extracted wires still leave short is taken back
# by giving cells on the worst path the next faster threshold of the same
# cell (R to L, L to SL). An ASAP7 cell and its other thresholds share the
# outline and every pin shape, so a swap leaves the placement and the routed
# wires as they are; each pair is compared in the LEF before a swap, and a
# pair that differs is left alone.
#
# One cell a step, on the worst path at the time: the combinational cell
# with the largest delay on it that has a faster threshold. A step is backed
# out if it does not raise that path's endpoint, lowers hold below its value
# before the swaps, or adds a slew or capacitance violation. Sequential
# cells, clock gates and cells that the flow may not use are never taken.
#
# Sourced by eco.tcl after the local route, with the extracted parasitics
# read. vt_swap returns the swaps made, as pairs of instance and master. The
# extraction has rewritten the wires of that session's database, so the
# swaps are applied to the database written before it, in a session of its
# own (eco_swap.tcl).

proc vt_faster_name { name } {
  if { [regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster] } {
    return $faster
  }
  if { [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster] } {
    return $faster
  }
  return ""
}

# The shapes of a master's pins, as one sorted list.
proc vt_pin_shapes { master } {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set layer_name [expr { $layer eq "NULL" ? "via" : [$layer getName] }]
        lappend shapes [list [$mterm getName] $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc vt_same_footprint { a b } {
  if { [$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight] } {
    return 0
  }
  return [expr { [vt_pin_shapes $a] eq [vt_pin_shapes $b] }]
}

proc vt_dont_use { name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Sequential cells and clock gates of the library.
proc vt_sequential { name } {
  return [regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)} $name]
}

# The worst setup path: its endpoint, slack (ps) and the candidate cells
# on it, with the delay of each, largest first.
proc vt_worst_path { tried } {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  if { [llength $ends] == 0 } {
    utl::error FLW 880 "vt_swap: the timer gives no setup path"
  }
  set end [lindex $ends 0]
  set endpoint [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  set arrivals [dict create]
  set candidates {}
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || $iterm eq "" } {
      set previous ""
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [$iterm getIoType] eq "OUTPUT" && $previous ne "" && [lindex $previous 0] eq $inst } {
      set delay [expr { $arrival - [lindex $previous 1] }]
      set name [$inst getName]
      set faster [vt_faster_name $master]
      if { $faster ne "" && ![vt_sequential $master] && ![vt_dont_use $faster]
           && ![dict exists $tried $name] } {
        lappend candidates [list $inst $faster $delay]
      }
    }
    set previous [list $inst $arrival]
  }
  return [list $endpoint $slack [lsort -real -decreasing -index 2 $candidates]]
}

proc vt_endpoint_slack { endpoint } {
  set ends [find_timing_paths -path_delay max -to $endpoint -group_path_count 1]
  return [get_property [lindex $ends 0] slack]
}

proc vt_violations { } {
  return [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
}

proc vt_swap { target_ps max_swaps } {
  set db [ord::get_db]
  set hold_floor [worst_slack -min]
  set violations_before [vt_violations]
  set tried [dict create]
  set swapped {}
  set swaps 0
  set backed_out 0
  while { [worst_slack -max] < $target_ps && $swaps < $max_swaps } {
    lassign [vt_worst_path $tried] endpoint slack candidates
    if { [llength $candidates] == 0 } {
      utl::warn FLW 881 [format "vt_swap: no cell left to swap on the path to %s (%.1f ps)" $endpoint $slack]
      break
    }
    lassign [lindex $candidates 0] inst faster delay
    set name [$inst getName]
    set old_master [$inst getMaster]
    set new_master [$db findMaster $faster]
    dict set tried $name 1
    if { $new_master eq "NULL" || ![vt_same_footprint $old_master $new_master] } {
      utl::info FLW 882 "vt_swap: $name stays [$old_master getName], since $faster differs in outline or pins"
      continue
    }
    set old_name [$old_master getName]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
    set after [vt_endpoint_slack $endpoint]
    if { $after <= $slack || [worst_slack -min] < $hold_floor || [vt_violations] > $violations_before } {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$old_name] 0]
      incr backed_out
      utl::info FLW 882 [format "vt_swap: %s back to %s (path %.1f to %.1f ps, hold %.1f ps)" \
        $name $old_name $slack $after [worst_slack -min]]
      continue
    }
    incr swaps
    lappend swapped $name $faster
    utl::info FLW 882 [format "vt_swap: %s %s to %s, %.1f ps on the path, its endpoint %s from %.1f to %.1f ps" \
      $name $old_name $faster $delay $endpoint $slack $after]
  }
  utl::info FLW 883 [format "vt_swap: %d cells swapped, %d backed out, setup wns %.1f ps (target %.1f ps), hold wns %.1f ps" \
    $swaps $backed_out [worst_slack -max] $target_ps [worst_slack -min]]
  return $swapped
}
