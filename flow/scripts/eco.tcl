source $::env(SCRIPTS_DIR)/load.tcl

# INPUTS
# The round starts from the routed database and extraction of the variant
# that ECO_FROM names: the flow's (base) for the first round, the first
# round's (eco) for the second.
set from_variant base
if { [info exists ::env(ECO_FROM)] && $::env(ECO_FROM) != "" } {
  set from_variant $::env(ECO_FROM)
}
set base_dir [file join [file dirname $::env(RESULTS_DIR)] $from_variant]
foreach input [list $base_dir/6_final.odb $base_dir/6_final.spef $::env(BLOCK_SDC)] {
  if { ![file readable $input] } {
    utl::error FLW 891 "eco: $input is missing"
  }
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $base_dir/6_final.odb

# CONSTRAINTS AFTER THE TREE
# scan_en is left free as in the post-tree repair, so that shift paths get
# hold repair too.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# ASAP7 has one extraction rule set, so both corners read the same file.
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $base_dir/6_final.spef
}

# ESTIMATES FOR CHANGED NETS
# The repairs read the extracted wires of the nets they leave alone. A net
# that a repair makes or changes has no extracted wire, and the resizer
# estimates it from its global route once its parasitics source is
# detailed_routing and the router holds the routed database's guides.
# repair_timing sets that source by itself on a routed block, but
# repair_design does not, and neither loads the guides. Without both, some
# new nets are timed with no wire at all ("no estimated parasitics. Using
# wire load models", and the platform has no wire load model): 53 of the 487
# nets that the hold repair changed in r18's trial on lane_rx, none with
# them. In r17 the hold buffers so timed cost 130 ps more on routed wires
# than the hold repair had seen.
if { ![grt::have_routes] } {
  utl::error FLW 891 "eco: the routed database holds no global routes to estimate changed nets from"
}
# A round that starts from an earlier round's database estimates changed nets
# from placement instead: the global routes that database holds predate the
# earlier round's changes, and r25's second round stopped on RSZ-0074 (a net
# with a global route to 3 of its 4 pins, then, after a fresh global_route
# that routed nothing, one to 1 of 20).
if { $from_variant == "base" } {
  est::set_parasitics_src detailed_routing
} else {
  est::set_parasitics_src placement
}

proc report_figures { stage } {
  foreach {side check} {max setup min hold} {
    utl::info FLW 892 [format "eco %s: %s wns %.1f ps" $stage $check [worst_slack -$side]]
    utl::info FLW 892 [format "eco %s: %s tns %.1f ps" $stage $check [total_negative_slack -$side]]
    utl::info FLW 892 "eco $stage: $check failing endpoints [sta::endpoint_violation_count $side]"
  }
}

report_figures before
set setup_before [worst_slack -max]

# REPAIR
remove_fillers
log_cmd global_route -start_incremental

# Cells and connections before repair, to find the nets whose pins change.
set block [ord::get_db_block]
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set masters $name [[$inst getMaster] getName]
  dict set places $name [list {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set connections [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set connections [$net getName] [net_pins $net]
  }
}

# Nets made or changed by the repairs so far: new nets and nets whose pins
# changed, with a driver and a load.
proc changed_signal_nets { } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if { [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    if { ![dict exists $::connections $name] || [dict get $::connections $name] ne [net_pins $net] } {
      lappend nets $name
    }
  }
  return $nets
}

# The timer's net of a database name. A name that the database holds with
# its brackets escaped (cfg_lane_enable\[19\], a port's net) is found as it
# is, an internal one with brackets (a bus bit of a register) once they are
# escaped.
proc timer_net { name } {
  foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [sta::find_net $pattern]
    if { $net ne "" && $net ne "NULL" } {
      return $net
    }
  }
  utl::error FLW 899 "eco: the timer has no net $name"
}

# Every changed net must have an estimated wire before the next repair reads
# it. One that the router left without a route (a net inside one routing
# cell, say) is estimated from its placement instead, and the log says how
# many were.
proc check_estimates { stage } {
  set scene [sta::cmd_scene]
  set total 0.0
  set missing {}
  set names [changed_signal_nets]
  foreach name $names {
    set net [timer_net $name]
    set cap [$net wire_capacitance $scene max]
    if { $cap <= 0.0 } {
      lappend missing $net
    } else {
      set total [expr { $total + $cap }]
    }
  }
  foreach net $missing {
    est::estimate_parasitic_net $net
    set total [expr { $total + [$net wire_capacitance $scene max] }]
  }
  utl::info FLW 889 [format "eco %s: %d changed nets, %d estimated from placement, %.1f fF of wire" \
    $stage [llength $names] [llength $missing] [expr { $total * 1e15 }]]
}

set setup_margin 0
if { [env_var_exists_and_non_empty ECO_SETUP_MARGIN] } {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
set hold_margin $::env(HOLD_SLACK_MARGIN)
if { [env_var_exists_and_non_empty ECO_HOLD_MARGIN] } {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set slew_margin 0
if { [env_var_exists_and_non_empty ECO_SLEW_MARGIN] } {
  set slew_margin $::env(ECO_SLEW_MARGIN)
}

# CLOCK GATES
# A clock gate whose gated registers are clocked later than ECO_CLOCK_LATE_PS
# at the slow corner gets ECO_CLOCK_GATE_CELL in its place, and the buffers
# inside its gated tree that drive other buffers, where weaker than a BUFx12,
# become ECO_CLOCK_BUFFER_CELL. The leaf buffers and the tree's shape stay as
# the tree builder made them. This comes before the repairs, so that setup
# and hold are repaired on the clocks as they end up.
proc gated_sinks { net } {
  set sinks {}
  set inner {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if { [string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL" } {
      lassign [gated_sinks [$output getNet]] below below_inner
      set drives_buffers 0
      foreach load [[$output getNet] getITerms] {
        if { [$load getIoType] eq "INPUT" && [string match BUF* [[[$load getInst] getMaster] getName]] } {
          set drives_buffers 1
        }
      }
      if { $drives_buffers } {
        lappend inner $inst
      }
      lappend sinks {*}$below
      lappend inner {*}$below_inner
    } else {
      lappend sinks [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    }
  }
  return [list $sinks $inner]
}

proc latest_arrival { pin_names corner } {
  set latest ""
  foreach name $pin_names {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if { $pin eq "" } {
      utl::error FLW 899 "eco: the timer has no pin $name"
    }
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner]
           && $path_corner eq $corner } {
        set time [$path arrival]
        if { $latest eq "" || $time > $latest } {
          set latest $time
        }
      }
    }
    $paths finish
  }
  return $latest
}

if { [env_var_exists_and_non_empty ECO_CLOCK_LATE_PS] } {
  set late_limit [expr { $::env(ECO_CLOCK_LATE_PS) * 1e-12 }]
  set slow_corner [lindex $::env(CORNERS) 0]
  set gate_master [[ord::get_db] findMaster $::env(ECO_CLOCK_GATE_CELL)]
  set buffer_master [[ord::get_db] findMaster $::env(ECO_CLOCK_BUFFER_CELL)]
  if { $gate_master eq "NULL" || $buffer_master eq "NULL" } {
    utl::error FLW 899 "eco: no cell $::env(ECO_CLOCK_GATE_CELL) or $::env(ECO_CLOCK_BUFFER_CELL)"
  }
  worst_slack -max
  set gates 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst findITerm GCLK]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    lassign [gated_sinks [$output getNet]] sinks inner
    set before [latest_arrival $sinks $slow_corner]
    if { $before eq "" } {
      utl::error FLW 899 "eco: no clock arrival at the registers behind [$inst getName]"
    }
    if { $before <= $late_limit } {
      continue
    }
    incr gates
    $inst swapMaster $gate_master
    set sized 0
    foreach buffer $inner {
      if { [regexp {^BUFx(\d+)} [[$buffer getMaster] getName] -> drive] && $drive < 12 } {
        $buffer swapMaster $buffer_master
        incr sized
      }
    }
    worst_slack -max
    set after [latest_arrival $sinks $slow_corner]
    utl::info FLW 890 [format "eco: clock gate %s, %d registers, latest %.1f ps, with %s and %d of %d inner buffers %s %.1f ps" \
      [$inst getName] [llength $sinks] [expr { $before * 1e12 }] $::env(ECO_CLOCK_GATE_CELL) \
      $sized [llength $inner] $::env(ECO_CLOCK_BUFFER_CELL) [expr { $after * 1e12 }]]
  }
  utl::info FLW 890 "eco: $gates clock gates over $::env(ECO_CLOCK_LATE_PS) ps at $slow_corner"
}

# Slew and load first, on the extracted wires. The estimates that the flow's
# repairs saw can be some 30% under the routed slew of a long net.
log_cmd repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
check_estimates "slew repair"

# SLEW THAT THE REPAIR LEAVES
# repair_design judges a net by models of its own: a lumped load when it
# sizes the driver, and Elmore delays on a Steiner tree estimated from the
# layer RC when it places buffers. The timer's slew on a long, resistive
# extracted wire can be over both. r14 and r18 had one such net:
# cfg_lane_enable[19], an INVx3 at the west edge driving 270 um of wire to
# u_lane3, at 0.348 ns against 0.320 ns, which repair_design counted among
# its violations and left as it was. Every pin that the timer still finds
# over its limit gets ECO_SLEW_BUFFER_CELL half-way along its net: after the
# driver, half-way to its loads' centre, where the driver's pin is over, or
# before the one load, half-way from the driver, where only a load is over.
# A point on a block moves just off its nearest edge; legalization places
# the buffer on a row.
proc slew_violators { } {
  set report [sta::redirect_string_begin]
  report_check_types -max_slew -violators -verbose -digits 4
  set report [sta::redirect_string_end]
  set pins {}
  set pin ""
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if { $line eq "" || $line eq "max slew" || [regexp {^-+$} $line] } {
      continue
    }
    if { [regexp {^Pin (\S+) [\^v]( \(corner \S+\))?$} $line -> name] } {
      set pin $name
    } elseif { [regexp {^max slew\s+[-0-9.]+$} $line] || [regexp {^slew\s+[-0-9.]+$} $line] } {
      continue
    } elseif { [regexp {^Slack\s+(-[0-9.]+) \(VIOLATED\)$} $line -> slack] && $pin ne "" } {
      lappend pins $pin $slack
      set pin ""
    } else {
      utl::error FLW 886 "eco: unread line in the slew report: $line"
    }
  }
  # A pin over at more than one corner is reported once a corner.
  set worst [dict create]
  foreach {name slack} $pins {
    if { ![dict exists $worst $name] || $slack < [dict get $worst $name] } {
      dict set worst $name $slack
    }
  }
  set count [sta::max_slew_violation_count]
  if { [llength $pins] / 2 != $count && [dict size $worst] != $count } {
    utl::error FLW 886 "eco: the slew report names [dict size $worst] pins in [expr { [llength $pins] / 2 }] entries, the timer counts $count"
  }
  return $worst
}

# The timer's pin of a name: a bus bit of a block's port (u_lane3/
# cfg_lane_enable[4]) is found only with its brackets as they are, a name
# with brackets inside it only with them escaped.
proc timer_pin { name } {
  foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
    set pin [get_pins -quiet $pattern]
    if { [llength $pin] == 1 } {
      return $pin
    }
  }
  return ""
}

proc pin_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

# A point on a block (or its 1 um margin) moves 1.5 um past the block's
# nearest edge.
proc off_blocks { x y } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr { $dbu * 3 / 2 }]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr { [$box xMin] - $dbu }]
    set x1 [expr { [$box xMax] + $dbu }]
    set y0 [expr { [$box yMin] - $dbu }]
    set y1 [expr { [$box yMax] + $dbu }]
    if { $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1 } {
      continue
    }
    set moves [list [list [expr { $x - $x0 }] [expr { [$box xMin] - $margin }] $y] \
      [list [expr { $x1 - $x }] [expr { [$box xMax] + $margin }] $y] \
      [list [expr { $y - $y0 }] $x [expr { [$box yMin] - $margin }]] \
      [list [expr { $y1 - $y }] $x [expr { [$box yMax] + $margin }]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] -> x y
  }
  return [list $x $y]
}

proc repair_slew_left { buffer_cell } {
  set violators [slew_violators]
  utl::info FLW 885 "eco: [expr { [llength $violators] / 2 }] pins over their slew limit after repair_design"
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set drivers [dict create]
  set loads [dict create]
  foreach {name slack} $violators {
    set pin [timer_pin $name]
    set iterm NULL
    if { $pin ne "" } {
      set iterm [sta::sta_to_db_pin $pin]
    }
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      utl::warn FLW 885 "eco: slew on $name left, not a connected cell pin"
      continue
    }
    set net [$iterm getNet]
    if { [$net getSigType] eq "CLOCK" } {
      utl::warn FLW 885 "eco: slew on $name left, on the clock net [$net getName]"
      continue
    }
    if { [$iterm isOutputSignal] } {
      dict set drivers [$net getName] $iterm
    } else {
      dict lappend loads [$net getName] [list $iterm $pin]
    }
  }
  set count 0
  foreach net_name [lsort -unique [concat [dict keys $drivers] [dict keys $loads]]] {
    set net [$block findNet $net_name]
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        lappend sinks $iterm
      }
    }
    if { $driver eq "NULL" || [llength $sinks] == 0 || [llength [$net getBTerms]] > 0 } {
      utl::warn FLW 885 "eco: slew on net $net_name left, not a net from a cell to cells"
      continue
    }
    # The driver's pin over: one buffer after the driver for every load.
    # Loads alone over: one buffer before those loads.
    set over_pins {}
    if { [dict exists $drivers $net_name] } {
      set far $sinks
      foreach sink $sinks {
        set name [[$sink getInst] getName]/[[$sink getMTerm] getName]
        set pin [timer_pin $name]
        if { $pin eq "" } {
          utl::error FLW 899 "eco: the timer has no pin $name"
        }
        lappend over_pins $pin
      }
    } else {
      set far {}
      foreach sink [dict get $loads $net_name] {
        lassign $sink iterm pin
        lappend far $iterm
        lappend over_pins $pin
      }
    }
    set sx 0.0
    set sy 0.0
    foreach sink $far {
      lassign [pin_point $sink] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    lassign [pin_point $driver] dx dy
    lassign [off_blocks [expr { round(($dx + $sx / [llength $far]) / 2.0) }] \
      [expr { round(($dy + $sy / [llength $far]) / 2.0) }]] x y
    set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    set names [list -buffer_name eco_slew_buf_$count -net_name eco_slew_net_$count]
    # Every load that the buffer takes is named: given the net instead, the
    # command stopped on the top with RSZ-3001 (the net could not be
    # converted to a database net).
    insert_buffer -buffer_cell $buffer_cell -load_pins $over_pins -location $location {*}$names
    incr count
    utl::info FLW 885 [format "eco: %s on %s, before %d of its %d loads (%s pin over), at (%.1f, %.1f) um" \
      $buffer_cell $net_name [llength $over_pins] [llength $sinks] \
      [expr { [dict exists $drivers $net_name] ? "the driver's" : "a load" }] {*}$location]
  }
  utl::info FLW 885 "eco: $count buffers for slew that repair_design left"
  return $count
}

set slew_buffers 0
if { [env_var_exists_and_non_empty ECO_SLEW_BUFFER_CELL] } {
  set slew_buffers [repair_slew_left $::env(ECO_SLEW_BUFFER_CELL)]
  check_estimates "slew buffers"
  utl::info FLW 885 "eco: [sta::max_slew_violation_count] pins over their slew limit after the slew buffers"
}

# Setup repair is capped in iterations and hold repair in buffers, so that
# repair on the top takes minutes. The buffer count restarts whenever a
# buffer is backed out, so the cap is loose. Either limit ends repair_timing
# with RSZ-0060 or RSZ-0050 once the repairs are made, and those are kept.
log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
  -skip_pin_swap -max_iterations 1000 -max_utilization 80 -verbose
check_estimates "setup repair"

# Hold is repaired against the SDC alone. The flow's repairs add an
# allowance to ctl_clk-to-core_clk hold, since on estimated wires with both
# corners loaded the timer gave ctl_clk its slow-corner source latency at
# the fast corner too (r08). On the extracted wires of r14 that allowance
# made those paths read -41.6 ps where signoff passes every one of them, and
# without it this session read -1.9 ps on the 7 scan inputs that signoff
# also gives at -1.9 ps; r17's hold buffers went onto the paths that the
# allowance alone failed. A hold buffer must leave ECO_HOLD_SETUP_MARGIN of
# setup slack on its path, more than the setup repair's margin, since its
# new nets are timed on estimates.
set hold_setup_margin $setup_margin
if { [env_var_exists_and_non_empty ECO_HOLD_SETUP_MARGIN] } {
  set hold_setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
}
if { [catch { log_cmd repair_timing -hold -setup_margin $hold_setup_margin -hold_margin $hold_margin \
  -max_buffer_percent 1 -max_utilization 80 -verbose } message] } {
  if { $message ni {RSZ-0060 RSZ-0050} } {
    error $message $::errorInfo
  }
  utl::warn FLW 893 "eco: hold repair stopped at its limit ($message)"
}
check_estimates "hold repair"
report_figures repaired

# Wire capacitance of the changed nets as the repairs last saw it, to set
# beside the extraction at the end.
set estimated_caps [dict create]
foreach name [changed_signal_nets] {
  dict set estimated_caps $name [[timer_net $name] wire_capacitance [sta::cmd_scene] max]
}

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    incr added
  } elseif { [dict get $masters $name] ne [[$inst getMaster] getName] } {
    incr resized
  }
}
set removed [expr { [dict size $masters] + $added - [llength [$block getInsts]] }]
utl::info FLW 893 "eco: $added cells added"
utl::info FLW 893 "eco: $resized cells resized"
utl::info FLW 893 "eco: $removed cells removed"

# LEGALIZATION
# Cells that repair left unchanged are locked, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
       && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# WIRES
# Only the nets whose pins changed or moved lose their wires: nets of added,
# resized and moved cells, and nets that gained or lost a pin. Every other
# net keeps its guides and its wires.
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name]
       && [dict get $masters $name] eq [[$inst getMaster] getName]
       && [dict get $places $name] eq [list {*}[$inst getLocation] [$inst getOrient]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![$net isSpecial] && (![dict exists $connections $name]
       || [dict get $connections $name] ne [net_pins $net]) } {
    dict set changed_nets $name $net
  }
}

proc destroy_wires { nets } {
  set count 0
  foreach net $nets {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1

# The incremental global route takes the wires off every net it reroutes,
# so this matters only for a net it would leave alone.
destroy_wires [dict values $changed_nets]
set rerouted [dict size $changed_nets]
log_cmd global_route -end_incremental

# LOCAL ROUTE
# The router is stepped by hand. On a routed block its own schedule spends
# the first three passes on the nets without wires alone, each over every
# clip of the die (15 minutes on lane_rx), and those passes cannot move the
# untouched wires that the new ones run into. One such pass is kept, and the
# DRC passes that follow rip up any net in a violation and visit only the
# clips that have one.
proc route_locally { route_args } {
  log_cmd detailed_route {*}$route_args -single_step_dr
  drt::step_dr 7 0 3 8 0 8 0.95 3 1
  foreach {drc_cost fixed_cost} {8 16 16 24 32 80} {
    foreach offset {0 -1 -2 -3 -4 -5 -6} {
      if { [drt::detailed_route_num_drvs] == 0 } {
        break
      }
      drt::step_dr 7 $offset 8 $drc_cost 32 $fixed_cost 0.95 0 0
    }
  }
  drt::step_end
}

# WIRES READ BACK
# The router reads a stored wire that ends, or a via that lands, on one of
# its net's own pin shapes as a connection to that pin, and the clip that
# holds that point then wants one of the pin's access points too, or the
# router stops with DRT-1231 (r15). Its own wires connect only at access
# points. A stored point on an upper-layer pin shape that lies in a global
# routing cell, or on a cell edge, that the pin's preferred access point
# does not share can meet a clip edge between them, so once any cell has
# changed, its net is rerouted too, as is a net that lands on a pin with no
# preferred point. Only the preferred point can be read here, so a few of
# these nets would have been safe.
proc grid_cells { lines value } {
  set index [lsearch -integer -sorted -bisect $lines $value]
  if { $index > 0 && [lindex $lines $index] == $value } {
    return [list [expr { $index - 1 }] $index]
  }
  return [list $index]
}

set landing_nets {}
if { $added + $resized + $removed > 0 } {
  set min_level [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set upper_mterms [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if { $layer ne "NULL" && [$layer getRoutingLevel] >= $min_level } {
              dict set upper_mterms $mterm 1
            }
          }
        }
      }
    }
  }
  set gcell_grid [$block getGCellGrid]
  if { $gcell_grid eq "NULL" } {
    utl::error FLW 899 "eco: the routed database has no global routing grid"
  }
  set lines_x [$gcell_grid getGridX]
  set lines_y [$gcell_grid getGridY]

  set wire_path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed_nets [$net getName]] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if { ![dict exists $upper_mterms [$iterm getMTerm]] } {
        continue
      }
      set columns {}
      set rows {}
      set access [lindex [$iterm getPrefAccessPoints] 0]
      if { $access ne "" } {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        lassign [$access getPoint] x y
        set columns [grid_cells $lines_x [expr { $inst_x + $x }]]
        set rows [grid_cells $lines_y [expr { $inst_y + $y }]]
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if { [$layer getRoutingLevel] >= $min_level } {
          lappend pins [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $columns $rows]
        }
      }
    }
    if { [llength $pins] == 0 } {
      continue
    }

    # Path starts, wire ends and vias, each with its layer
    set shapes [odb::dbWirePathItr]
    $shapes begin [$net getWire]
    set landing 0
    while { !$landing && [$shapes getNextPath $wire_path] } {
      set point [$wire_path cget -point]
      set ends [list [list [$point x] [$point y] [[$wire_path cget -layer] getName]]]
      while { [$shapes getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          lappend ends [list $x $y [[$via getBottomLayer] getName]] [list $x $y [[$via getTopLayer] getName]]
        } else {
          set point [$path_shape cget -point]
          lappend ends [list [$point x] [$point y] [[$shape getTechLayer] getName]]
        }
      }
      foreach end $ends {
        lassign $end x y layer_name
        foreach pin $pins {
          lassign $pin name x_low y_low x_high y_high columns rows
          if { $name ne $layer_name || $x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high } {
            continue
          }
          foreach column [grid_cells $lines_x $x] {
            if { $column ni $columns } {
              set landing 1
            }
          }
          foreach row [grid_cells $lines_y $y] {
            if { $row ni $rows } {
              set landing 1
            }
          }
        }
      }
    }
    if { $landing } {
      lappend landing_nets $net
    }
  }
}

# A route can still stop on a pin without an access point (DRT-1231) at a
# net that was not touched, once it rips that net up. The nets the router
# names then lose their wires too and the route runs again, a few times at
# most. A route that ends with violations, or a net it cannot name, leads to
# the whole reroute below.
set path none
if { $added + $resized + $removed > 0 } {
  set path local
  set attempts 0
  set retries 2
  set landing [destroy_wires $landing_nets]
  incr rerouted $landing
  utl::info FLW 894 "eco: $landing nets landing on a pin across a routing cell edge from its preferred access point, also rerouted"
  utl::info FLW 894 "eco: $rerouted nets rerouted"
  while { 1 } {
    incr attempts
    set route_log $::env(LOG_DIR)/eco_route_$attempts.log
    if { ![catch { tee -file $route_log [list route_locally $route_args] } message] } {
      set violations [drt::detailed_route_num_drvs]
      utl::info FLW 896 "eco: local route $attempts, $violations routing violations"
      if { $violations > 0 } {
        set path whole
      }
      break
    }
    set named {}
    set stream [open $route_log]
    foreach line [split [read $stream] "\n"] {
      if { [regexp {\[ERROR DRT-\d+\] Pin (\S+) } $line -> pin]
           || [regexp {\[ERROR DRT-\d+\] .*access point for (\S+?)\.?$} $line -> pin] } {
        set iterm [$block findITerm $pin]
        if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
          lappend named [$iterm getNet]
        }
      }
    }
    close $stream
    set extra [destroy_wires $named]
    utl::warn FLW 898 "eco: local route $attempts stopped ($message), $extra more nets rerouted"
    incr rerouted $extra
    if { $extra == 0 || $attempts > $retries } {
      set path whole
      break
    }
  }
}

# WHOLE REROUTE
# Every signal net is routed again from its guides, as in the base route
# (about 90 minutes on the top).
if { $path eq "whole" } {
  set rerouted [destroy_wires [$block getNets]]
  utl::info FLW 894 "eco: whole reroute, $rerouted nets rerouted"
  log_cmd detailed_route {*}$route_args
}

if { $path eq "none" } {
  utl::info FLW 894 "eco: no cell changed, so the routed wires stand"
} else {
  set violations [drt::detailed_route_num_drvs]
  utl::info FLW 896 "eco: $path route, $rerouted nets rerouted, $violations routing violations"
  if { $violations > 0 } {
    utl::error FLW 895 "eco: $violations routing violations remain"
  }
}
if { ![design_is_routed] } {
  utl::error FLW 897 "eco: nets are left unrouted"
}

# FILL
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# FIGURES AFTER
# Parasitics are extracted as the final report does, and read once a corner.
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(OBJECTS_DIR)/eco.spef
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(OBJECTS_DIR)/eco.spef
}
report_figures after

# The changed nets' wires, estimated against extracted, and setup against
# the round's start.
set estimated 0.0
set extracted 0.0
dict for {name cap} $estimated_caps {
  set estimated [expr { $estimated + $cap }]
  set extracted [expr { $extracted + [[timer_net $name] wire_capacitance [sta::cmd_scene] max] }]
}
utl::info FLW 888 [format "eco: %d changed nets, wire %.1f fF as estimated in repair, %.1f fF extracted" \
  [dict size $estimated_caps] [expr { $estimated * 1e15 }] [expr { $extracted * 1e15 }]]

# THRESHOLD SWAP
# What the local route leaves short of ECO_SWAP_SETUP_MARGIN is taken back
# on the routed wires by faster thresholds of the same cells (vt_swap.tcl),
# which move no cell and no wire. In r20 the setup repair reached +10.0 ps
# on its estimates and the routed, extracted top came out at -0.011 ps in
# signoff on one deskew control endpoint; OpenROAD read the same figure
# here, with the extraction that signoff reads.
# extract_parasitics rewrites the wires of the database it runs on: from
# r19's ECO database a DEF written after it was 70 MB against 130 MB
# before, and r21's database, written after it, held 32 wires and vias
# that its GDS lacked (signoff's lvs). So this session never writes the
# database again: the swaps go to ECO_SWAP_FILE, and eco_swap.tcl applies
# them to the 6_1_fill.odb written above, before the extraction.
set swap_out [open $::env(ECO_SWAP_FILE) w]
if { [env_var_exists_and_non_empty ECO_SWAP_SETUP_MARGIN] } {
  source [file join [file dirname [info script]] vt_swap.tcl]
  set swapped [vt_swap $::env(ECO_SWAP_SETUP_MARGIN) $::env(ECO_SWAP_LIMIT)]
  foreach {name master} $swapped {
    puts $swap_out "$name $master"
  }
  if { [llength $swapped] > 0 } {
    if { [worst_slack -max] < $::env(ECO_SWAP_SETUP_MARGIN) } {
      utl::warn FLW 884 [format "eco: setup %.1f ps after the threshold swap, short of its %s ps" \
        [worst_slack -max] $::env(ECO_SWAP_SETUP_MARGIN)]
    }
    report_figures "after threshold swap"
  }
}
close $swap_out

if { [worst_slack -max] < $setup_before } {
  utl::warn FLW 887 [format "eco: setup is worse than before the round (%.1f ps against %.1f ps)" \
    [worst_slack -max] $setup_before]
}
