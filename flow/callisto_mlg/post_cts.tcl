# SRAM CLOCKS
# Each SRAM clock pin joins the leaf net that clocks its wrapper's enable
# register, which stands next to the macro's pins in the pair channel. Repair
# buffers between that register and the macro are passed through.
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set net [[$inst findITerm ce_in] getNet]
  set leaf_net NULL
  for { set depth 0 } { $depth < 8 && $leaf_net == "NULL" && $net != "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set clock_pin [[$driver getInst] findITerm CLK]
    if { $clock_pin != "NULL" } {
      set leaf_net [$clock_pin getNet]
    } else {
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  if { $leaf_net == "NULL" } {
    utl::error FLW 841 "post_cts: no clocked driver on $inst_name/ce_in"
  }
  [$inst findITerm $pin_name] connect $leaf_net
}
utl::info FLW 842 "post_cts: [llength $::sram_clock_pins] SRAM clock pins joined their leaf nets"

source [file join [file dirname [info script]] .. scripts post_cts.tcl]
