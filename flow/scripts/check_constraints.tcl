# CONSTRAINT, MACRO AND SUPPLY CHECK
# Reads a placed database with one mode's SDC and fails on a constraint that
# matches nothing, an unconstrained endpoint, a register without a clock, a
# combinational loop, an illegal macro or an unconnected supply. Endpoints are judged in functional
# mode only: in shift mode scan_en holds every ICG open, and OpenSTA then
# passes no clock edge through it.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set failures {}

# CONSTRAINTS THAT MATCH NOTHING
tee -variable sdc_log [list read_sdc $::env(CHECK_SDC)]
foreach line [split $sdc_log "\n"] {
  if { [regexp {WARNING STA|Warning:} $line] } {
    lappend failures "sdc: [string trim $line]"
  }
}

# UNCONSTRAINED ENDPOINTS
if { $::env(CHECK_MODE) == "func" } {
  tee -variable setup_log [list check_setup -verbose -unconstrained_endpoints -no_clock \
    -multiple_clock -loops -generated_clocks]
  foreach line [split $setup_log "\n"] {
    if { [string trim $line] != "" } {
      lappend failures "check_setup: [string trim $line]"
    }
  }
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if { [$macro getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro $name is not fixed in place"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if { $other == $macro || [string compare [$other getName] $name] < 0 } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLIES
if { [catch { source [file join [file dirname [info script]] check_supply.tcl] } message] } {
  lappend failures "supply: $message"
}

puts "check_constraints: $::env(CHECK_MODE) mode, [llength $macros] macros, [llength $failures] failures"
foreach failure $failures {
  puts "  $failure"
}
if { [llength $failures] > 0 } {
  exit 1
}
