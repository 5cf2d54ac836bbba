# Callisto-MLG

Callisto-MLG is the receive half of a 100G multi-link gearbox port in ASAP7 at a 1.0 GHz core clock. It locks, deskews and reorders the twenty MLG PCS lanes that arrive on four 25.78125 Gb/s SerDes lanes, rebuilds the 10GBASE-R and 40GBASE-R streams they carry, and delivers them on ten 66-bit host lanes with credit flow control. The specification is doc/plan.rst with doc/interface.rst, and doc/integration.rst has the notes for chip integration.

![lane_rx routed, run r06](runs/figures/lane_rx_routed_r06.png)

The lane partition lane_rx is routed to GDS and signed off (`signoff run signoff/lane_rx.toml`: SIGNOFF PASS, r06). The top callisto_mlg is routed to GDS with no routing violation (r09), and has been through the project's own checks and a whole `signoff run` on that GDS (SIGNOFF OPEN: open on size, slack and electrical; every other check passes, hold, drc, lvs and rtl included). It misses setup by 20.7 ps on 15 endpoints, the slew limit on 36 pins and its clock insertion targets, and is not signed off. The RTL is frozen at commit d4e9e9e.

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
| callisto_mlg setup and hold, signoff | not negative, every mode and corner | setup -20.7 ps at SS over 15 endpoints; hold passes at FF and TT in both modes | r09, signoff |
| callisto_mlg setup, flat, routed | not negative | -121.8 ps at SS (`core_rst_n` into `u_lane3`), 21 endpoints | r09, own checks |
| callisto_mlg hold, flat, routed | not negative | +0.4 ps at FF, in both modes | r09, own checks |
| callisto_mlg slew | at most 320 ps | 36 pins over at SS, worst 1.50 ns on `test_mode` | r09, signoff |
| core_clk insertion and skew | at most 590 ps and 100 ps | 623.2 ps and 589.5 ps at SS, routed (the ctl_clk divider's clock pin is the earliest sink); registers and SRAM pins 509.6 to 623.2 ps | r09, own checks |
| ctl_clk insertion | at most 420 ps | 421.3 ps, routed | r09, own checks |
| rx_clk insertion and skew (lane_rx) | at most 500 ps and 80 ps | 237 ps and 30 ps | r06, own checks |
| Gray buses, all 40 in the routed top, both corners | spread at most 150 ps, delay at most 700 ps | 46.0 ps, 146.9 ps | r09, own checks |
| SLVT share | at most 25% | 9.2% lane_rx, 9.9% top (9.5% with the partitions) | r06, r09 own checks |
| Partition utilization | 50% to 68% | 66.2% of the free core | r06, own checks |
| Channels between partitions | at most 12 um | 10.2, 10.6 and 10.2 um | r09, own checks |
| callisto_mlg routing | no violation | 0 after 8 iterations, 731,290 um | r09 |
| callisto_mlg DRC, LVS, static IR drop | clean, clean, at most 2.5% | clean (on the 145 of 722 windows that signoff draws), clean, 1.34% | r09, signoff |
| Cells at synthesis | 26,000 a partition, 17,000 top logic | 25,472 a partition; 91,009 top, 82,989 without buffers and ties | r06, r07, r08 signoff size |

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

`make signoff` builds both levels from the RTL to GDS, runs `signoff` whole on each, and then the project's own checks (`make own-checks`): scan shift through every chain, the reset simulation of the routed netlists, flat timing across the hierarchy, clock insertion and skew, the Gray-bus report, the SLVT share, utilization and channels. It runs outside CI and takes several hours. `make LEVEL-eco` is the timing ECO on a routed level: one round of setup and hold repair with the extracted parasitics, then rerouting, fill and GDS in the eco variant, which `signoff run signoff/callisto_mlg.toml -D variant=eco` reads. `make handoff` writes each level's GDS, LEF, Liberty for each corner, netlist, SPEF, SDC of both modes and pin order to build/handoff/.

## Status

Closed:

- specification, review table, reference model, Murphi models and the twelve-run bench, with the coverage and mutant bars met at both levels
- scan chains stitched at both levels, with the shift simulation passing on both routed levels (r06, r09)
- the top routed to GDS with no routing violation, with the four-state reset simulation, the shift simulation, the Gray-bus report, SLVT share, utilization and channels passing on it (r09), and through a whole `signoff run` (r08, r09)
- the top's hold in every mode and corner, and `scan_en` buffered (r09)
- lane_rx routed to GDS and signed off (r06)
- hand-off views of both levels (`make handoff`): lane_rx from r06, and the top from r09, which is not signed off
- RTL freeze at d4e9e9e

Open, each with its figure in signoff/pending:

- the top's setup after routing: -20.7 ps at SS over 15 endpoints (signoff, r09); flat across the hierarchy -121.8 ps on `core_rst_n` into `u_lane3`, whose 700 ps bound counts from the mean core_clk arrival (own checks, r09). The timing ECO stage (`make callisto_mlg-eco`) has not run on the top.
- the top's slew: 36 pins over 320 ps at SS, worst 1.50 ns on `test_mode`, which each mode holds constant (0 in func, 1 in shift), so that no repair buffers it, and up to 0.38 ns on the configuration nets into the partitions (signoff electrical, r09). r10 buffers `test_mode` at the tree step and reached global routing with no slew miss on placement estimates; it is not yet routed.
- the top's clock tree: core_clk 623.2 ps at SS against 590, and the ctl_clk divider's clock pin, clocked from the first trunk repeater, is 589.5 ps ahead of the latest sink; ctl_clk 421.3 ps against 420 (own checks, r09)
- the top's size: 82,989 cells at synthesis, buffers and ties aside, against the 51,000 that the planned 34,000 allows (signoff, r08)
- the 14-cycle latency budget: the last block of a 40G row is estimated at 15 to 16 cycles
- a 40G stream that restarts after realignment keeps its marker cadence, so its first output row need not be a marker row; the specification leaves open whether a restart is a start
