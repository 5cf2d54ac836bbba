# Callisto-MLG

Callisto-MLG is the receive half of a 100G multi-link gearbox port in ASAP7 at a 1.0 GHz core clock. It locks, deskews and reorders the twenty MLG PCS lanes that arrive on four 25.78125 Gb/s SerDes lanes, rebuilds the 10GBASE-R and 40GBASE-R streams they carry, and delivers them on ten 66-bit host lanes with credit flow control. The specification is doc/plan.rst with doc/interface.rst, and doc/integration.rst has the notes for chip integration.

![lane_rx routed, run r06](runs/figures/lane_rx_routed_r06.png)

The lane partition lane_rx is routed to GDS and signed off (`signoff run signoff/lane_rx.toml`: SIGNOFF PASS, r06). The top callisto_mlg has its trunk, tree and stitched chains and is globally routed (r07), and misses its clock and timing targets. Its detailed routing, GDS and whole signoff run have not run, and it is not signed off. The RTL is frozen at commit d4e9e9e.

## Targets and results

Each figure names the run that made it (records in runs/). "CI" is `make test` on the frozen RTL, which runs `signoff run --only lock,design,bench,coverage,mutants` on the top.

| Target | Required | Measured | Source |
|---|---|---|---|
| Deskew throughput, workload run | at least 1.555 G blocks/s | 1.5604 | CI, bench workload |
| Throughput with the SerDes in phase | at least 1.555 G blocks/s | 1.5610 | CI, bench inphase |
| Blocks lost, duplicated or reordered | none | none in all twelve runs | CI, bench |
| Line and branch coverage | 90% each | 99.2%, 99.3% | CI, signoff coverage |
| Mutants caught, top | 85%, and 70% in control logic | 28 of 30, 16 of 20 | CI, signoff mutants |
| Mutants caught, lane_rx | 85%, and 70% in control logic | 26 of 30, 17 of 20 | r06 |
| Latency at the pins, lanes aligned | 6 rx_clk + 19 core_clk (37.6 ns) | 34.0 ns (40G), 31.5 ns (10G) | bench, latency |
| Latency, partition output to host lane | at most 14 core cycles | 15 to 16 estimated for a 40G row | r04, unit benches |
| lane_rx setup and hold, signoff | not negative, every mode and corner | +0.169 ns, +0.018 ns | r06 |
| lane_rx DRC, LVS, static IR drop | clean, clean, at most 0.5% | clean, clean, 0.12% | r06 |
| callisto_mlg setup after the tree | not negative | -285 ps, 596 endpoints (before routing) | r07 |
| callisto_mlg hold after the tree | not negative | -310 ps on the AXI read data | r07 |
| core_clk insertion and skew | at most 590 ps and 100 ps | 309 to 695 ps at SS (SRAM clock pins last) | r07 |
| ctl_clk insertion | at most 420 ps | 379 to 723 ps of tree after the divider | r07 |
| rx_clk insertion and skew (lane_rx) | at most 500 ps and 80 ps | 237 ps and 30 ps | r06, own checks |
| Gray buses (lane_rx), both corners | spread at most 150 ps, delay at most 700 ps | 46 ps, 147 ps | r06, own checks |
| SLVT share | at most 25% | 9.2% lane_rx, 9.8% top (9.5% with the partitions) | r06, r07 own checks |
| Partition utilization | 50% to 68% | 66.2% of the free core | r06, own checks |
| Channels between partitions | at most 12 um | 10.2, 10.6 and 10.2 um | r07, own checks |
| Cells at synthesis | 26,000 a partition, 17,000 top logic | 25,472 a partition, 91,009 top | r06, r07 |

## Tools

- `signoff`, the installed sign-off command, which judges every level
- OpenROAD and OpenROAD-flow-scripts, with the ASAP7 platform
- Yosys with `read_slang`
- Verilator 5 (`--binary --timing`) for the testbench, the lane FIFO test and the scan shift simulation
- Icarus Verilog for the four-state reset simulation
- Python 3 with pytest for the reference model
- rumur for `make model`, which runs the Murphi models outside CI

## Tests

```
make test
```

This is what CI runs through `.ci/run`. It runs the model's tests, the lane FIFO test at depths 6 and 12, the four-state reset simulation of the RTL, `signoff run --only lock,design,bench,coverage,mutants` on the top, lane_rx through placement with its chains stitched and its constraint, supply, floorplan and scan shift checks, the top's synthesis, the reset simulation of both synthesized netlists, and `signoff run --early` on both levels.

`make signoff` builds both levels from the RTL to GDS, runs `signoff` whole on each, and then the project's own checks (`make own-checks`): scan shift through every chain, the reset simulation of the routed netlists, flat timing across the hierarchy, clock insertion and skew, the Gray-bus report, the SLVT share, utilization and channels. It runs outside CI and takes several hours. `make handoff` writes each level's GDS, LEF, Liberty for each corner, netlist, SPEF, SDC of both modes and pin order to build/handoff/.

## Status

Closed:

- specification, review table, reference model, Murphi models and the twelve-run bench, with the coverage and mutant bars met at both levels
- scan chains stitched at both levels, with the shift simulation passing on both stitched databases
- lane_rx routed to GDS and signed off (r06)
- RTL freeze at d4e9e9e

Open, each with its figure in signoff/pending:

- callisto_mlg's detailed routing, GDS and whole signoff run, and flat timing and the own checks on the routed top, have not run: r07 stopped after global routing
- the top's clock tree: core_clk 309 to 695 ps (SRAM clock pins last, gated branches early), ctl_clk spread over the die, setup -285 ps and hold -310 ps after repair (r07)
- the top's size: 91,009 cells at synthesis (r07) against the 51,000 that the planned 34,000 allows
- the 14-cycle latency budget: the last block of a 40G row is estimated at 15 to 16 cycles
- a 40G stream that restarts after realignment keeps its marker cadence, so its first output row need not be a marker row; the specification leaves open whether a restart is a start
- the hand-off views of the top, which need the routed and signed-off top
