# CLOCKS
# Shift runs at 100 MHz, with each clock taken from its pin.
create_clock -name core_clk -period 10000 [get_ports core_clk] ;# times in ps, loads in fF
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# With test_mode high the clock mux passes core_clk, so ctl_clk is core_clk
# through the bypass.
create_generated_clock -name ctl_clk -source [get_ports core_clk] -divide_by 1 \
  [get_pins u_clock_entry.u_ctl_mux.u_mux/Y]
set_clock_uncertainty -setup 60 [get_clocks ctl_clk]
set_clock_uncertainty -hold 10 [get_clocks ctl_clk]

foreach partition {0 1 2 3} {
  create_clock -name rx_clk$partition -period 10000 [get_ports rx_clk$partition]
  set_clock_uncertainty -setup 90 [get_clocks rx_clk$partition]
  set_clock_uncertainty -hold 10 [get_clocks rx_clk$partition]
}

# MODE
# Shift mode opens every clock gate, takes ctl_clk through the mux bypass
# and passes the reset pins straight through the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macro has a typical view only, so its delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x34]
# Its setup and hold checks grow by 10% in both analyses, since either
# could be larger at the other corners.
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram7_256x34]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram7_256x34]

# PORT LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN CHAINS
# scan_in[2p+c] is chain c of partition p (0 on its rx_clk, 1 on core_clk),
# scan_in[8] and [9] the top's core_clk chains and scan_in[10] its ctl_clk
# chain. Each scan_out bit matches its scan_in bit.
set core_outside [at_mean_arrival core_clk]
set ctl_outside [at_mean_arrival ctl_clk]
foreach partition {0 1 2 3} {
  set rx_outside [at_mean_arrival rx_clk$partition]
  set_input_delay {*}$rx_outside 2000 [get_ports "scan_in\[[expr { 2 * $partition }]\]"]
  set_output_delay {*}$rx_outside 2000 [get_ports "scan_out\[[expr { 2 * $partition }]\]"]
  set_input_delay {*}$core_outside 2000 [get_ports "scan_in\[[expr { 2 * $partition + 1 }]\]"]
  set_output_delay {*}$core_outside 2000 [get_ports "scan_out\[[expr { 2 * $partition + 1 }]\]"]
}
set_input_delay {*}$core_outside 2000 [get_ports {scan_in[8] scan_in[9]}]
set_output_delay {*}$core_outside 2000 [get_ports {scan_out[8] scan_out[9]}]
set_input_delay {*}$ctl_outside 2000 [get_ports {scan_in[10]}]
set_output_delay {*}$ctl_outside 2000 [get_ports {scan_out[10]}]

# HOST LANES
set_output_delay {*}$core_outside -max 500 [get_ports {host_data* host_valid* host_ready ctl_phase}]
set_output_delay {*}$core_outside -min 0 [get_ports {host_data* host_valid* host_ready ctl_phase}]
set_input_delay {*}$core_outside -max 450 [get_ports host_credit*]
set_input_delay {*}$core_outside -min 0 [get_ports host_credit*]

# AXI4-LITE
set_input_delay {*}$ctl_outside -max 900 \
  [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set_input_delay {*}$ctl_outside -min 0 \
  [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set_output_delay {*}$ctl_outside -max 900 \
  [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set_output_delay {*}$ctl_outside -min 0 \
  [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]

# SERDES INTERFACE
foreach partition {0 1 2 3} {
  set rx_outside [at_mean_arrival rx_clk$partition]
  set_input_delay {*}$rx_outside -max 1400 [get_ports rx_data$partition*]
  set_input_delay {*}$rx_outside -min 200 [get_ports rx_data$partition*]
  set_input_delay {*}$rx_outside 2000 [get_ports rx_rst_n$partition]
}

# CLOCK CROSSINGS
# The rx clocks are asynchronous to the core clocks. The only top-level paths
# between them carry the configuration registers into each partition, where
# they end on synchronizers, so they are bounded like the partition's own
# crossings.
foreach partition {0 1 2 3} {
  set_max_delay 700 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks rx_clk$partition]
  set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks rx_clk$partition]
}

# RESETS
# In shift mode the reset pins pass straight to the flops, so they are timed
# as ordinary inputs.
set_input_delay {*}$core_outside 2000 [get_ports {core_rst_n axi_aresetn}]
