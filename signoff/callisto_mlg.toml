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

# AXI FIELDS
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only, so the low bit is always 0"

[[allow]]
what = "constant_output"
names = ["axi_rdata[20]", "axi_rdata[21]", "axi_rdata[23]", "axi_rdata[25]", "axi_rdata[28]", "axi_rdata[29]"]
reason = "no readable register has a field in these bits, which read as 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "no writable field lies above bit 19, so the top byte lane is not written"

# CROSSINGS
# The partitions synchronize their own resets and settings, and their own
# signoff runs judge those synchronizers. Only the top's own reset
# synchronizers can be traced here.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["axi_aresetn"]
to = ["u_clock_entry.u_axi_reset_sync.stages_q"]
reason = "axi_aresetn is asynchronous and reaches only its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_clock_entry.u_core_reset_sync.stages_q"]
reason = "core_rst_n is asynchronous and reaches the top's reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "rx_rst_n*"]
to = ["u_lane*.core_rst_n", "u_lane*.rx_rst_n"]
reason = "asynchronous resets into the partitions, each of which ends them on its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["u_axi_regs.cfg_spacing", "u_axi_regs.cfg_lane_enable"]
to = ["u_lane*.cfg_spacing", "u_lane*.cfg_lane_enable"]
reason = "settings from ctl_clk into the partitions, which synchronize them into rx_clk: a new spacing is taken only after three equal rx_clk samples of its nine synchronized bits, and each lane enable bit is a level of its own"
