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
