# CLOCKS
# Shift runs at 100 MHz, with each clock taken from its pin.
create_clock -name core_clk -period 10000 [get_ports core_clk] ;# times in ps, loads in fF
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name rx_clk -period 10000 [get_ports rx_clk]
set_clock_uncertainty -setup 90 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]

# MODE
# Shift mode opens every clock gate and passes the reset pins straight
# through the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN CHAINS
# Chain 0 runs on rx_clk, chain 1 on core_clk.
set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside 2000 [get_ports {scan_in[0]}]
set_output_delay {*}$rx_outside 2000 [get_ports {scan_out[0]}]

set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside 2000 [get_ports {scan_in[1]}]
set_output_delay {*}$core_outside 2000 [get_ports {scan_out[1]}]

# SERDES INTERFACE
set_input_delay {*}$rx_outside -max 1500 [get_ports rx_data*]
set_input_delay {*}$rx_outside -min 200 [get_ports rx_data*]
set_input_delay {*}$rx_outside 2000 [get_ports rx_rst_n]

# CORE INTERFACE
set_output_delay {*}$core_outside 600 [get_ports {lane_valid* lane_block* lane_marker* sts_*}]
set_input_delay {*}$core_outside 600 [get_ports lane_credit*]
set_input_delay {*}$core_outside 300 [get_ports cfg_*]
set_input_delay {*}$core_outside 2000 [get_ports core_rst_n]

# CLOCK CROSSINGS
# The two shift clocks come from separate tester pins, and no chain crosses
# between them, so crossings are bounded as in functional mode.
set_max_delay 700 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
