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

# Chains carry no data in functional mode, but their ports keep a budget so
# that the first SI and scan_out stay constrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.50, 0.50]
output_ns = [0.50, 0.50]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [2.0, 2.0]
output_ns = [2.0, 2.0]

# CLOCK CROSSINGS
# rx_clk and core_clk are asynchronous. Every crossing ends on a two-stage
# sync_cell, or is FIFO data held stable by the synchronized pointers.
[[crossing]]
scheme = "synchroniser"
from = ["cfg_spacing"]
to = ["g_spacing_sync[*].u_sync.stages_q"]
reason = "marker spacing setting into rx_clk: a new value is taken only after three equal rx_clk samples of the nine synchronized bits (the spacing filter)"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_lane_enable"]
to = ["g_lane[*].u_gate.u_enable_sync.stages_q"]
reason = "lane enable level into rx_clk, which opens the lane's clock gate"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_fifo.write_gray", "g_lane[*].u_fifo.read_gray", "g_lane[2].u_fifo.write_count[3]"]
reason = "Gray pointers of the lane FIFOs; synthesis merged one write pointer's top bit with the binary count's"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_fifo.u_read_flush.request", "g_lane[*].u_fifo.u_read_flush.acknowledge", "g_lane[*].u_fifo.u_write_flush.request", "g_lane[*].u_fifo.u_write_flush.acknowledge"]
reason = "four-phase flush handshake of each lane FIFO, one level each way"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_block_sync.block_lock", "g_lane[*].u_marker_lock.marker_lock", "g_lane[*].u_marker_lock.bip_error"]
reason = "lock levels, and the BIP error pulse of one rx_clk cycle, three core_clk cycles long, into core_clk"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_fifo.entries"]
to = ["g_lane[*].u_fifo.read_data"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n"]
to = ["u_rx_reset_sync.stages_q"]
reason = "rx_rst_n is asynchronous and reaches only its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.stages_q"]
reason = "core_rst_n is asynchronous and reaches only its reset synchronizer"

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
