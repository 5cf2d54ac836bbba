kind = "block"
kit = "asap7"
cells = 83000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.7

[power]
macro_mw.fakeram7_256x34 = 2.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["func"]
period_ns = 3.1027
uncertainty_ns = [0.010, 0.090]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.090]

[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.20, 1.40]

[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

[[goal]]
figure = "bench_deskew_gblocks_per_s"
min = 1.555

[[goal]]
figure = "die_area_um2"
max = 69200
