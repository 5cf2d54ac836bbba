# Callisto-MLG

Callisto-MLG is the receive half of a 100G multi-link gearbox port in ASAP7 at a 1.0 GHz core clock. It locks, deskews and reorders the twenty MLG PCS lanes that arrive on four 25.78125 Gb/s SerDes lanes, rebuilds the 10GBASE-R and 40GBASE-R streams they carry, and delivers them on ten 66-bit host lanes with credit flow control. The specification is doc/plan.rst with doc/interface.rst, and doc/integration.rst has the notes for chip integration.

![Placed top, run r04](runs/figures/callisto_mlg_placed_r04.png)

The design is not signed off. Both levels are placed at full size, and nothing is routed yet.

## Targets and results

Figures come from the runs named in the last column (records in runs/, r04 built from commit "Deskew: bank grant from flops beside each bank") and from `signoff run --only lock,design,bench,mutants` on the same RTL, as CI runs it.

| Target | Required | Measured | Source |
|---|---|---|---|
| Deskew throughput, workload run | at least 1.555 G blocks/s | 1.5604 | bench, workload |
| Throughput with the SerDes in phase | at least 1.555 G blocks/s | 1.5610 | bench, inphase |
| Blocks lost, duplicated or reordered | none | none in all twelve runs | bench |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30, 16 of 20 | signoff mutants |
| Latency at the pins, lanes aligned | 6 rx_clk + 19 core_clk (37.6 ns) | 34.0 ns (40G), 31.5 ns (10G) | bench, latency |
| Latency, partition output to host lane | at most 14 core cycles | 15 to 16 estimated for a 40G row | unit benches, r04 |
| lane_rx setup at SS, placed | WNS no worse than -0.05 ns | +0.220 ns core_clk, +0.346 ns rx_clk | r01 |
| callisto_mlg setup at SS, placed | WNS no worse than -0.05 ns | +0.0175 ns core_clk, +0.135 ns ctl_clk, +0.286 ns rx_clk | r04 |
| core_clk insertion | at most 590 ps | 1263 ps with the stock tree, no trunk yet | r02 |
| Partition utilization at start | 58% | 58% floorplan, 57% placed | r01 |
| Channels between partitions | at most 12 um | 10.2, 10.6 and 10.2 um | r04 |
| SLVT share | at most 25% | 11.2% lane_rx, 8.7% top | r01, r04 |
| Cells at synthesis | 26,000 a partition, 17,000 top logic | 25,472 a partition, 91,385 top | r01, r04 |
| rx_clk insertion and skew | at most 500 ps and 80 ps | 267 ps and 63 ps, trial tree in lane_rx | r01 |
| Gray buses, both corners | spread at most 150 ps, delay at most 700 ps | not yet routed | |
| Static IR drop | 0.5% in a partition, 2.5% in the top | not yet run | |

## Tools

- `signoff`, the installed sign-off command, which judges every level
- OpenROAD and OpenROAD-flow-scripts, with the ASAP7 platform
- Yosys with `read_slang`
- Verilator 5 (`--binary --timing`) for the testbench and the lane FIFO test
- Icarus Verilog for the four-state reset simulation
- Python 3 with pytest for the reference model
- rumur for `make model`, which runs the Murphi models outside CI

## Tests

```
make test
```

This is what CI runs through `.ci/run`. It runs the model's tests, the lane FIFO test at depths 6 and 12, `signoff run --only lock,design,bench,mutants` on the top, lane_rx through placement with its constraint, supply and floorplan checks, the top's synthesis, and `signoff run --early` on both levels. `make model` runs the Murphi models of lane ordering and of the bank pipeline.

## Status

Closed:

- specification, review table, reference model, Murphi models and the twelve-run bench, all passing (about 19 s of simulation), with the mutant bars met
- both levels synthesized and placed at full size within 5% of the period (r01, r04), with the floorplan checked

Open, each with its figure in signoff/pending where signoff judges it:

- the top's size: 91,385 cells at synthesis (r04) against the 51,000 that the planned 34,000 allows
- the 14-cycle latency budget: the deskew's timing fix added two core cycles, so the last block of a 40G row is estimated at 15 to 16 cycles
- clock trees with the planned trunk (the stock tree reached 1263 ps in r02, against 590 ps), scan stitching, routing, GDS, the hand-off views, the Gray-bus report and every whole sign-off run
