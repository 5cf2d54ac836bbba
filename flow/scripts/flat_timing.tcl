# FLAT TIMING SESSION
# One mode at one corner, with each partition's own netlist and parasitics
# linked under its instance. Figures go to FLAT_OUT/summary.tsv for
# scripts/own_checks.py, which judges them.

proc fail { message } {
  puts stderr "flat_timing: $message"
  exit 1
}

foreach name {FLAT_TOP FLAT_MODE FLAT_CORNER FLAT_LIBERTY FLAT_VERILOG FLAT_SPEF FLAT_SDC FLAT_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set summary [open $out_dir/summary.tsv w]

# One tab-separated row per figure; times in ps.
proc figure { args } {
  puts $::summary [join $args "\t"]
}

set start [clock seconds]
proc step { name } {
  puts "flat_timing: $name at [expr { [clock seconds] - $::start }] s"
}

proc ps { seconds } {
  return [format %.1f [expr { $seconds * 1e12 }]]
}

# LIBRARIES AND NETLISTS
# The Liberty lists give the SDC's port driver (BUFx4_ASAP7_75t_R) and the
# macros. Library warnings about timing groups on output pins are the kit's.
suppress_msg 1212
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_VERILOG) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)
if { [info exists ::env(FLAT_PARTITIONS)] } {
  foreach instance $::env(FLAT_PARTITIONS) {
    if { [llength [get_cells -quiet $instance/*]] == 0 } {
      fail "$instance is not linked to its netlist"
    }
  }
}
if { abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6 } {
  fail "the Liberty time unit is not 1 ps"
}

# PARASITICS
# FLAT_SPEF holds pairs of instance path and file, with - for the top.
step "reading parasitics"
foreach {path spef} $::env(FLAT_SPEF) {
  if { ![file readable $spef] } {
    fail "no parasitics in $spef"
  }
  if { $path eq "-" } {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
# A driver counts as unannotated only where its net has a load, since the
# scan ports stay unloaded until the chains are stitched.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  fail "report_parasitic_annotation gave no counts: $annotation"
}
set unannotated {}
set section ""
foreach line [split $annotation "\n"] {
  if { [regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section] } {
    continue
  }
  set name [string trim $line]
  if { $section ne "unannotated" || $name eq "" } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    lappend unannotated $name
    continue
  }
  set net [$pin net]
  if { $net eq "NULL" && [$pin term] ne "NULL" } {
    set net [[$pin term] net]
  }
  if { $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] } {
    lappend unannotated $name
  }
}
figure annotation unannotated [llength $unannotated] [join [lrange $unannotated 0 4] " "]
figure annotation partial $partial
set report [open $out_dir/annotation.rpt w]
puts $report $annotation
close $report

# CONSTRAINTS
# The SDC is read as after the tree, so that its port budgets take their
# reference pins, and every clock is propagated.
step "reading constraints"
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's SDC sees each partition as a cell and so leaves out the
# partition's own crossings. They are taken from the partition's SDC, one
# copy for each instance, with its rx clock renamed to that instance's.
set crossings 0
if { [info exists ::env(FLAT_PARTITION_SDC)] && $::env(FLAT_PARTITION_SDC) ne "" } {
  set stream [open $::env(FLAT_PARTITION_SDC)]
  set lines [split [read $stream] "\n"]
  close $stream
  foreach {instance rx_clock} $::env(FLAT_PARTITION_CLOCKS) {
    foreach line $lines {
      if { ![regexp {^set_(max_delay|false_path)\s.*-from \[get_clocks \w+\].*-to \[get_clocks \w+\]} $line]
           || [string match "*get_ports*" $line] } {
        continue
      }
      regsub -all {\[get_clocks rx_clk\]} $line "\[get_clocks $rx_clock\]" line
      puts "flat_timing: $instance: $line"
      eval $line
      incr crossings
    }
  }
  if { $crossings == 0 } {
    fail "no clock crossing exceptions in $::env(FLAT_PARTITION_SDC)"
  }
}
figure constraints partition_crossings $crossings

# SLACK
# Failing endpoints are counted up to 10000 a path group.
step "timing"
foreach {side check} {max setup min hold} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set failing [llength [find_timing_paths -path_delay $side -slack_max -0.0001 \
    -group_path_count 10000 -endpoint_path_count 1]]
  figure timing $check wns [format %.1f $wns]
  figure timing $check tns [format %.1f $tns]
  figure timing $check failing $failing
}

set report [open $out_dir/paths.rpt w]
close $report
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    >> $out_dir/paths.rpt
}

# RESET PINS
# The worst bounded path from each reset pin, to set beside the hierarchical
# figure, which credits a partition's own clock latency.
foreach port [get_ports -quiet {core_rst_n axi_aresetn rx_rst_n*}] {
  set paths [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    figure reset [get_full_name $port] none
    continue
  }
  set path [lindex $paths 0]
  figure reset [get_full_name $port] [format %.1f [get_property $path slack]] \
    [get_full_name [get_property $path endpoint]]
}

# PARTITION CROSSINGS
# Paths through any partition's boundary pins, into it or out of it. Each
# filtered search retimes the design, so all partitions share one search a
# side, and a partition that none of its paths reach gets its own.
step "partition crossings"
proc crossing_paths { side pins count } {
  return [find_timing_paths -path_delay $side -through $pins \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
}

if { [info exists ::env(FLAT_PARTITIONS)] } {
  set boundary {}
  foreach instance $::env(FLAT_PARTITIONS) {
    set pins [get_pins $instance/*]
    if { [llength $pins] == 0 } {
      fail "$instance has no boundary pins"
    }
    dict set boundary $instance $pins
  }
  foreach {side check} {max setup min hold} {
    set worst {}
    foreach path [crossing_paths $side [concat {*}[dict values $boundary]] 2000] {
      set from [get_full_name [get_property $path startpoint]]
      set to [get_full_name [get_property $path endpoint]]
      foreach instance [dict keys $boundary] {
        if { ![dict exists $worst $instance]
             && ([string match $instance/* $from] || [string match $instance/* $to]) } {
          dict set worst $instance $path
        }
      }
    }
    foreach instance [dict keys $boundary] {
      if { ![dict exists $worst $instance] } {
        set paths [crossing_paths $side [dict get $boundary $instance] 1]
        if { [llength $paths] == 0 } {
          figure crossing $check $instance none
          continue
        }
        dict set worst $instance [lindex $paths 0]
      }
      set path [dict get $worst $instance]
      figure crossing $check $instance [format %.1f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
      sta::redirect_file_append_begin $out_dir/paths.rpt
      puts "Worst $check path across the boundary of $instance"
      sta::report_path_end $path
      sta::redirect_file_end
    }
  }
}

if { $::env(FLAT_MODE) ne "func" } {
  figure done
  close $summary
  exit 0
}

# CLOCK SINKS
# Every register and macro clock pin is a sink, the clock gates aside. The
# latency of a sink is its clock pin's arrival at the active edge less the
# time of the source edge, in the late and the early analysis.
step "clock sinks"
proc sink_edge { cell } {
  if { [regexp {^(DFFL|SDFL|DLL)} $cell] } {
    return fall
  }
  return rise
}

proc latencies { pin edge side } {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $edge $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark] } {
      continue
    }
    set source [expr { $mark eq "^" ? "rise" : "fall" }]
    set time [expr { [$path arrival] - [[sta::find_clock $clock] time $source] }]
    if { ![dict exists $found $clock] || [tcl::mathfunc::$side $time [dict get $found $clock]] == $time } {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

# A clock divider's clock pin is the source of its divided clock, whose own
# insertion limit forces it early. FLAT_DIVIDERS names these registers, which
# are held to the insertion limit but kept out of the skew.
set divider_patterns {}
if { [info exists ::env(FLAT_DIVIDERS)] } {
  set divider_patterns $::env(FLAT_DIVIDERS)
}
set dividers {}

set late {}
set early {}
set macro_pins {}
set unclocked 0
set sinks 0
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_property [get_property [$pin instance] cell] name]
  if { [string match ICG* $cell] } {
    continue
  }
  incr sinks
  set edge [sink_edge $cell]
  set name [get_full_name $pin]
  set pin_late [latencies $pin $edge max]
  set pin_early [latencies $pin $edge min]
  if { [dict size $pin_late] == 0 } {
    incr unclocked
    continue
  }
  set divider 0
  foreach pattern $divider_patterns {
    if { [string match $pattern $name] } {
      set divider 1
    }
  }
  if { $divider } {
    dict set dividers $name $pin_late
    continue
  }
  dict for {clock time} $pin_late {
    dict set late $name $clock $time
  }
  if { ![regexp {_ASAP7_75t_[A-Z]+$} $cell] } {
    dict set macro_pins $name 1
  }
  dict for {clock time} $pin_early {
    dict set early $name $clock $time
  }
}
figure sinks all $sinks
figure sinks unclocked $unclocked
foreach pattern $divider_patterns {
  set matched 0
  dict for {name times} $dividers {
    if { [string match $pattern $name] } {
      set matched 1
    }
  }
  if { !$matched } {
    fail "no clocked register pin matches the divider $pattern"
  }
}
dict for {name times} $dividers {
  dict for {clock time} $times {
    figure clock $clock divider [ps $time] $name
  }
}

set clocks {}
dict for {pin times} $late {
  dict for {clock time} $times {
    dict lappend clocks $clock $pin
  }
}
set report [open $out_dir/clock_sinks.rpt w]
foreach clock [lsort [dict keys $clocks]] {
  set rows {}
  foreach pin [dict get $clocks $clock] {
    set early_time [dict get $late $pin $clock]
    if { [dict exists $early $pin $clock] } {
      set early_time [dict get $early $pin $clock]
    }
    lappend rows [list [dict get $late $pin $clock] $early_time $pin]
  }
  set rows [lsort -real -index 0 $rows]
  lassign [lindex $rows end] latest_late - latest_pin
  lassign [lindex $rows 0] earliest_late - earliest_pin
  set early_rows [lsort -real -index 1 $rows]
  lassign [lindex $early_rows 0] - earliest_early earliest_early_pin
  lassign [lindex $early_rows end] - latest_early latest_early_pin
  figure clock $clock sinks [llength $rows]
  set macros 0
  foreach row $rows {
    if { [dict exists $macro_pins [lindex $row 2]] } {
      incr macros
    }
  }
  figure clock $clock macro_sinks $macros
  figure clock $clock insertion [ps $latest_late] $latest_pin
  figure clock $clock earliest [ps $earliest_late] $earliest_pin
  figure clock $clock skew_late [ps [expr { $latest_late - $earliest_late }]]
  figure clock $clock skew_early [ps [expr { $latest_early - $earliest_early }]]
  figure clock $clock skew_ocv [ps [expr { $latest_late - $earliest_early }]]
  puts $report "$clock: [llength $rows] sinks, late latency in ps"
  foreach row [lrange $rows end-9 end] {
    puts $report [format "  latest   %7s  %s" [ps [lindex $row 0]] [lindex $row 2]]
  }
  foreach row [lrange $rows 0 9] {
    puts $report [format "  earliest %7s  %s" [ps [lindex $row 0]] [lindex $row 2]]
  }
}
close $report

# GRAY POINTER BUSES
# A bus is found from its first synchronizer stage, and each bit's pointer
# register from the fanin of that stage's D pin, since synthesis may merge a
# Gray bit with the binary count that shares its value.
step "Gray buses"
set stage_pattern {^(?:(.*)/)?g_lane\\?\[(\d+)\\?\]\.u_fifo\.g_(write|read)_pointer_sync\\?\[(\d+)\\?\]\.u_sync\.stages_q\\?\[0\\?\]}
set buses {}
foreach cell [get_cells -hierarchical *pointer_sync*] {
  set name [get_full_name $cell]
  if { ![regexp $stage_pattern $name -> instance lane pointer bit] } {
    continue
  }
  set bus [expr { $instance eq "" ? "" : "$instance/" }]g_lane\[$lane\].$pointer
  dict set buses $bus $bit $cell
}

proc worst_arrival { pin side } {
  set worst ""
  foreach edge {rise fall} {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator $edge $side]
    while { [$paths has_next] } {
      set path [$paths next]
      set tag [$path tag]
      if { [string match "*(clock *" $tag] || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> clock mark] } {
        continue
      }
      set source [expr { $mark eq "^" ? "rise" : "fall" }]
      set time [expr { [$path arrival] - [[sta::find_clock $clock] time $source] }]
      if { $worst eq "" || [tcl::mathfunc::$side $time $worst] == $time } {
        set worst $time
      }
    }
    $paths finish
  }
  return $worst
}

set report [open $out_dir/gray_bus.rpt w]
puts $report [format "%-40s %4s %8s %8s %8s  %s" bus bit launch_ps d_late d_early "pointer register"]
dict for {bus bits} $buses {
  set delay 0.0
  set relative_late {}
  set relative_early {}
  set broken {}
  foreach bit [lsort -integer [dict keys $bits]] {
    set cell [dict get $bits $bit]
    set d [get_pins -of_objects $cell -filter "lib_pin_name==D"]
    set capture [get_full_name [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]]
    set starts [get_fanin -to $d -startpoints_only -flat]
    if { [llength $starts] != 1 || ![dict exists $late [get_full_name [lindex $starts 0]]] } {
      lappend broken "bit $bit is not launched by exactly one clocked register"
      continue
    }
    set launch [get_full_name [lindex $starts 0]]
    if { ![dict exists $late $capture] || ![dict exists $early $capture] } {
      lappend broken "bit $bit has an unclocked synchronizer"
      continue
    }
    if { [dict keys [dict get $late $launch]] eq [dict keys [dict get $late $capture]] } {
      lappend broken "bit $bit is launched and captured on one clock"
      continue
    }
    set arrival_late [worst_arrival $d max]
    set arrival_early [worst_arrival $d min]
    if { $arrival_late eq "" || $arrival_early eq "" } {
      lappend broken "bit $bit has no arrival"
      continue
    }
    set launch_latency [lindex [dict values [dict get $late $launch]] 0]
    set capture_late [lindex [dict values [dict get $late $capture]] 0]
    set capture_early [lindex [dict values [dict get $early $capture]] 0]
    set delay [expr { max($delay, $arrival_late - $launch_latency) }]
    lappend relative_late [expr { $arrival_late - $capture_late }]
    lappend relative_early [expr { $arrival_early - $capture_early }]
    puts $report [format "%-40s %4d %8s %8s %8s  %s" $bus $bit [ps [expr { $arrival_late - $launch_latency }]] \
      [ps $arrival_late] [ps $arrival_early] $launch]
  }
  if { [llength $broken] } {
    figure gray $bus broken [join $broken "; "]
    continue
  }
  # Spread is taken against each synchronizer's own clock arrival, in the
  # late and in the early analysis, and the larger counts.
  set spread_late [expr { [tcl::mathfunc::max {*}$relative_late] - [tcl::mathfunc::min {*}$relative_late] }]
  set spread_early [expr { [tcl::mathfunc::max {*}$relative_early] - [tcl::mathfunc::min {*}$relative_early] }]
  figure gray $bus bits [dict size $bits] spread [ps [expr { max($spread_late, $spread_early) }]] delay [ps $delay]
}
close $report

step "done"
figure done
close $summary
