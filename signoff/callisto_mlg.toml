include = "signoff/callisto_mlg.limits.toml"
design = "design.json"
patience = 4

# The layout is the flow's (base) or that of the timing ECO on it (eco).
[vars]
variant = "base"

[files]
synth = "build/callisto_mlg/results/asap7/callisto_mlg/base/1_synth.v"
odb = "build/callisto_mlg/results/asap7/callisto_mlg/$variant/6_final.odb"
gds = "build/callisto_mlg/results/asap7/callisto_mlg/$variant/6_final.gds"

# Every port is driven by a BUFx4 and loads 10 fF, as the constraints state.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Budgets that the project sets: ctl_phase and the scan ports in functional
# mode, and every port in shift mode, where the clocks run at 10 ns.
[[timing.port]]
name = ["ctl_phase"]
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.50, 0.50]
output_ns = [0.50, 0.50]

[[timing.port]]
name = ["rx_data*"]
modes = ["shift"]
input_ns = [0.20, 1.40]

[[timing.port]]
name = ["host_credit*"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["host_*", "ctl_phase"]
modes = ["shift"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["core_rst_n", "axi_aresetn", "rx_rst_n*", "scan_*"]
modes = ["shift"]
input_ns = [2.0, 2.0]
output_ns = [2.0, 2.0]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]


[[mode]]
name = "func"
sdc = ["constraints/callisto_mlg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/callisto_mlg.shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "lane_rx"
lef = "build/lane_rx/views/lane_rx.lef"
gds = "build/lane_rx/results/asap7/lane_rx/base/6_final.gds"
lib = { slow = "build/lane_rx/views/lane_rx_slow.lib", fast = "build/lane_rx/views/lane_rx_fast.lib", typical = "build/lane_rx/views/lane_rx_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the RTL declares the ports with outputs tied low"
