# Callisto-MLG

Callisto-MLG is the receive half of a 100G multi-link gearbox port in ASAP7 at a 1.0 GHz core clock. It locks, deskews and reorders the twenty MLG PCS lanes that arrive on four 25.78125 Gb/s SerDes lanes, rebuilds the 10GBASE-R and 40GBASE-R streams they carry, and delivers them on ten 66-bit host lanes with credit flow control. The specification is doc/plan.rst with doc/interface.rst, and doc/integration.rst has the notes for chip integration.

![Placed top](runs/figures/callisto_mlg_placed.png)

## Targets and results

| Target | Required | Measured |
|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | not yet run |
| Deskew throughput, workload run | at least 1.555 G blocks/s | not yet run |
| Blocks lost, duplicated or reordered, workload run | none | not yet run |
| Latency, partition output to host lane | at most 14 core cycles | not yet run |
| core_clk insertion and skew | at most 590 ps and 100 ps | not yet run |
| rx_clk insertion and skew | at most 500 ps and 80 ps | not yet run |
| ctl_clk insertion | at most 420 ps | not yet run |
| Gray pointer buses, both corners | spread at most 150 ps, delay at most 700 ps | not yet run |
| Partition utilization at start | 58% | not yet run |
| Channels between partitions | at most 12 um | not yet run |
| SLVT share at every level | at most 25% | not yet run |
| Static IR drop per rail | at most 0.5% in a partition, 2.5% in the top | not yet run |
| Cells | about 4 x 26,000 + 17,000, and 20 SRAMs | not yet run |

## Tools

- `signoff`, the installed sign-off command
- OpenROAD and OpenROAD-flow-scripts, with the ASAP7 platform
- Yosys with `read_slang`
- Verilator 5 (`--binary --timing`) for the testbench
- Icarus Verilog for the four-state reset simulation
- Python 3 for the reference model and the project's checks
- rumur for `make model`, which runs the Murphi models outside CI

## Tests

```
make test
```

This is what CI runs through `.ci/run`.

## Status

The design is not signed off. Open items:

- RTL, testbench, reference model and Murphi models
- synthesis and placement of `lane_rx` and the top, with their run records in runs/
- clock tree, routing and the Gray-bus report on the routed top
- hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, pin orders)
- sign-off of both levels
