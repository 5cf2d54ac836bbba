# SCAN FLOP SWAP
# Each DFFHQNxN becomes SDFHxN of the same Vt. Both have only QN, so the
# data path keeps its polarity. SE goes to the scan_en port. SI takes the
# flop's own D net, which keeps the flop a plain D flop in both modes until
# the chains are stitched, and adds no tie cells.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 801 "scan_swap: the design has no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$old_master getName] -> drive vt] } {
    continue
  }
  set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $new_master == "NULL" } {
    utl::error FLW 802 "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $new_master $name]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SI] connect [dict get $nets D]
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if { [regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] } {
    incr plain
  }
}
utl::info FLW 803 "scan_swap: $swapped flops swapped to SDFH, $plain non-scan flops or latches left"
if { $plain > 0 } {
  utl::error FLW 804 "scan_swap: $plain flops have no scan twin"
}

# The synthesized netlist with scan flops, for sign-off and for the level above
write_verilog $::env(RESULTS_DIR)/1_synth.v
