# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk] ;# times in ps, loads in fF
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name rx_clk -period 3102.7 [get_ports rx_clk]
set_clock_uncertainty -setup 90 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]

# MODE
# Functional mode holds the scan controls low, which also closes the reset
# bypass in each reset synchronizer.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# SERDES INTERFACE
# 1.40 ns at the top's pin plus 100 ps for the top's port buffer and wire.
set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 1500 [get_ports rx_data*]
set_input_delay {*}$rx_outside -min 200 [get_ports rx_data*]

# CORE INTERFACE
# Outputs leave from flops and credits arrive from the top's flops. Each side
# of the edge gets part of the core_clk cycle.
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside 600 [get_ports {lane_valid* lane_block* lane_marker* sts_*}]
set_input_delay {*}$core_outside 600 [get_ports lane_credit*]
set_input_delay {*}$core_outside 300 [get_ports cfg_*]

# SCAN PORTS
# Chains carry no data in functional mode, but each scan port gets its chain
# clock's budget, so that the first SI and scan_out are constrained endpoints.
set_input_delay {*}$rx_outside 500 [get_ports {scan_in[0]}]
set_output_delay {*}$rx_outside 500 [get_ports {scan_out[0]}]
set_input_delay {*}$core_outside 500 [get_ports {scan_in[1]}]
set_output_delay {*}$core_outside 500 [get_ports {scan_out[1]}]

# CLOCK CROSSINGS
# rx_clk and core_clk are asynchronous. Every crossing ends on a synchronizer
# or is held stable by a synchronized pointer, so it is bounded, not timed.
# 700 ps keeps each Gray pointer bus well inside one core_clk cycle.
set_max_delay 700 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# ASYNCHRONOUS RESETS
# Each reset pin is asynchronous and reaches only the first stage of its
# reset synchronizer, so it is bounded like a crossing. The bound counts from
# the pin, since a reset's arrival has no relation to the clock tree's
# insertion.
set_input_delay -clock rx_clk 0 [get_ports rx_rst_n]
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 700 -ignore_clock_latency -from [get_ports {rx_rst_n core_rst_n}]
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n}]
