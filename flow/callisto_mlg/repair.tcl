# HOLD REPAIR
# Shared by the tree step (post_cts.tcl) and global routing (post_grt.tcl).

# CTL_CLK INTO CORE_CLK
# With both corners loaded, the timer gives ctl_clk its slow-corner source
# latency (the divider's clock-to-output, the inverter and the mux) at the
# fast corner too: 133 to 157 ps against 70 to 82 ps with the fast corner
# alone (r08). ctl_clk then looks about 75 ps later than it is, which hid a
# hold miss of 70 ps on 705 ctl_clk to core_clk endpoints at sign-off. The
# hold repairs add that difference to the hold uncertainty of those paths;
# it is removed again before the database is written, so the constraints
# that the later steps and sign-off read are the SDC's.
proc ctl_hold_allowance { on } {
  if { $on } {
    set_clock_uncertainty -hold [expr { 10 + $::env(CTL_HOLD_ALLOWANCE) }] \
      -from [get_clocks ctl_clk] -to [get_clocks core_clk]
  } else {
    unset_clock_uncertainty -hold -from [get_clocks ctl_clk] -to [get_clocks core_clk]
  }
}

# An SI wire between neighbouring flops leaves 10 to 20 ps of hold slack at
# the fast corner, under the flow's 20 ps margin, so the full margin would put
# a buffer on almost every SI pin. Functional endpoints are repaired first
# with the full margin, the scan inputs then with a margin of their own.
proc repair_hold { } {
  ctl_hold_allowance 1
  set scan_inputs [get_pins -quiet */SI]
  set_false_path -hold -to $scan_inputs
  repair_timing_helper -hold
  unset_path_exceptions -hold -to $scan_inputs
  repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) -verbose
  ctl_hold_allowance 0
}
