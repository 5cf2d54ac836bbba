include = "signoff/lane_rx.limits.toml"
design = "designs/lane_rx.json"

[files]
synth = "build/lane_rx/results/asap7/lane_rx/base/1_synth.v"
odb = "build/lane_rx/results/asap7/lane_rx/base/6_final.odb"
gds = "build/lane_rx/results/asap7/lane_rx/base/6_final.gds"

# Every port is driven by a BUFx4 and loads 10 fF, as the constraints state.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Port budgets of the partition, split from the top's: the SerDes word keeps
# the top's window plus its port buffer, and the core-side ports leave from and
# arrive at registers with 0.6 ns outside the partition.
[[timing.port]]
name = ["rx_data*"]
input_ns = [0.20, 1.50]

[[timing.port]]
name = ["lane_credit*"]
input_ns = [0.60, 0.60]

[[timing.port]]
name = ["lane_valid*", "lane_block*", "lane_marker*", "sts_*"]
output_ns = [0.60, 0.60]

[[timing.port]]
name = ["cfg_*"]
input_ns = [0.30, 0.30]

[[timing.port]]
name = ["core_rst_n", "rx_rst_n"]
modes = ["shift"]
input_ns = [2.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [2.0, 2.0]
output_ns = [2.0, 2.0]

[[mode]]
name = "func"
sdc = ["constraints/lane_rx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_rx.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the RTL declares the ports with outputs tied low"

# The partition is tested where it stands, in the top's bench, whose RTL
# holds the SRAM pairs.
[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]
