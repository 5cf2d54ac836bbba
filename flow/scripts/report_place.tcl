# PLACEMENT REPORT
# Slack per clock at the slow corner (setup) and both corners (hold), with
# the level's own SDC, placement parasitics, derates and uncertainty; the
# worst paths; utilization, cell counts and the SLVT share.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(BLOCK_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report [open $::env(REPORT_FILE) w]

proc slack_summary { clock side corner } {
  set paths [find_timing_paths -path_delay $side -to [get_clocks $clock] -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  if { $worst == "" } {
    return [format "%-10s %-5s %-5s %10s" $clock $side $corner "no paths"]
  }
  return [format "%-10s %-5s %-5s WNS %8.1f ps  TNS %10.1f ps  failing %d of %d" \
    $clock $side $corner $worst $total $failing [llength $paths]]
}

# SLACK PER CLOCK
puts $report "SLACK PER CLOCK (ps)"
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $report [slack_summary $name max slow]
  puts $report [slack_summary $name min slow]
  puts $report [slack_summary $name min fast]
}

# WORST PATHS
# Register paths of each clock first, then the bounded crossings.
foreach group [concat [lmap clock [all_clocks] { get_name $clock }] {{path delay}}] {
  puts $report "\nWORST SETUP PATHS IN GROUP $group, SLOW CORNER"
  tee -variable paths_log -quiet [list report_checks -path_delay max -corner slow \
    -path_group $group -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew}]
  puts $report $paths_log
  tee -variable ends_log -quiet [list report_checks -path_delay max -corner slow \
    -path_group $group -group_path_count 20 -endpoint_path_count 1 -format end]
  puts $report $ends_log
  if { $group != "path delay" } {
    puts $report "\nWORST REGISTER TO REGISTER PATHS IN GROUP $group, SLOW CORNER"
    tee -variable inside_log -quiet [list report_checks -path_delay max -corner slow \
      -from [all_registers] -to [all_registers] -path_group $group -group_path_count 3 \
      -endpoint_path_count 1 -fields {fanout cap slew}]
    puts $report $inside_log
  }
}

# AREA AND CELLS
tee -variable area_log -quiet { report_design_area }
puts $report "\nAREA\n$area_log"

set cells 0
set physical 0
set slvt 0
set scan 0
set flops 0
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    continue
  }
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    incr physical
    continue
  }
  incr cells
  if { [string match *_SL $name] } {
    incr slvt
  }
  if { [string match SDF* $name] } {
    incr scan
  }
  if { [regexp {^DFF} $name] } {
    incr flops
  }
  if { [string match ICG* $name] } {
    incr gates
  }
}
puts $report "CELLS"
puts $report [format "logic cells %d, tap cells %d, scan flops %d, non-scan flops %d, clock gates %d" \
  $cells $physical $scan $flops $gates]
puts $report [format "SLVT %d of %d logic cells (%.1f%%)" $slvt $cells [expr { 100.0 * $slvt / max($cells, 1) }]]
close $report
puts [exec cat $::env(REPORT_FILE)]
