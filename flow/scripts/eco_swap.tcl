# The threshold swaps of the timing ECO (ECO_SWAP_FILE, a line of instance
# and master each, written by eco.tcl) applied to the ECO's 6_1_fill.odb,
# which eco.tcl wrote before its extraction. Each cell takes the master that
# the ECO's timing chose; the pair must have the same outline and pin shapes,
# so that no wire changes, or the stage stops.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] vt_swap.tcl]

if { ![file readable $::env(ECO_SWAP_FILE)] } {
  utl::error FLW 879 "eco_swap: $::env(ECO_SWAP_FILE) is missing"
}
set swap_in [open $::env(ECO_SWAP_FILE)]
set lines [split [string trim [read $swap_in]] "\n"]
close $swap_in

log_cmd read_db $::env(RESULTS_DIR)/6_1_fill.odb
set db [ord::get_db]
set block [ord::get_db_block]
set swaps 0
foreach line $lines {
  if { [string trim $line] eq "" } {
    continue
  }
  if { [llength $line] != 2 } {
    utl::error FLW 879 "eco_swap: unread line in $::env(ECO_SWAP_FILE): $line"
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" } {
    utl::error FLW 879 "eco_swap: no instance $name or no master $master_name"
  }
  set old_master [$inst getMaster]
  if { ![vt_same_footprint $old_master $master] } {
    utl::error FLW 879 "eco_swap: $name: [$old_master getName] and $master_name differ in outline or pins"
  }
  if { ![$inst swapMaster $master] } {
    utl::error FLW 879 "eco_swap: $name could not take $master_name"
  }
  utl::info FLW 878 "eco_swap: $name [$old_master getName] to $master_name"
  incr swaps
}
utl::info FLW 878 "eco_swap: $swaps cells swapped"
if { $swaps > 0 } {
  log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
