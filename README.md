# Callisto-MLG

Callisto-MLG is the receive half of a 100G multi-link gearbox port in ASAP7 at a 1.0 GHz core clock. It locks, deskews and reorders the twenty MLG PCS lanes that arrive on four 25.78125 Gb/s SerDes lanes, rebuilds the 10GBASE-R and 40GBASE-R streams they carry, and delivers them on ten 66-bit host lanes with credit flow control. Four lane partitions (lane_rx) sit on the south edge of the top (callisto_mlg), which holds the deskew, the stream units, the elastic buffers, the registers and twenty SRAM macros. The specification is doc/plan.rst with doc/interface.rst, and doc/integration.rst has the notes for chip integration.

![callisto_mlg routed, run r25 after the second round of the timing ECO](runs/figures/callisto_mlg_routed_r25.png)

## Release 1.2: the mended deskew start rule

Release 1.1's RTL holds a fault in the deskew start rule: a stream whose lanes are 60 blocks apart, within the skew limit of 60 blocks (doc/plan.rst, Memories), never starts. Commits 1434d4c and 4bada88 mend it, and the bench's skew run now starts a 10G pair whose lanes are 61 blocks apart, which fails on release 1.1's RTL. The top was laid out again from commit 4bada88 (r25, after r24 was stopped on the first form of the mend), with lane_rx rebuilt beside it with r11's netlist (runs/r24_start_rule.rst).

Release 1.2 is signed off at both levels: `signoff run` gives SIGNOFF PASS on lane_rx and on callisto_mlg, whole and with `--release`. Its layouts are lane_rx from r24 (the same netlist as r11) and the top from r25 after two rounds of the timing ECO (`make callisto_mlg-eco`, then `make callisto_mlg-eco2` of commits 2efc5d0 and 0b604fb). The top's whole and release runs and lane_rx's release run were made at commit 8ea8007, after lane_rx's whole run, and the hand-off views (`make handoff TOP_VARIANT=eco2`) come from the same databases, with the pin orders in doc/pins/ and the Gray-bus report in doc/gray_bus_report.txt, read from r25. The release is commit bef0352, whose message begins "Release 1.2:"; `.ci/run` passed on a clean clone of it.

- lane_rx: SIGNOFF PASS whole (r24, twice) and with `--release` (28 checks passed, the recorded figures compared).
- callisto_mlg: SIGNOFF PASS on r25, whole (29 checks passed) and with `--release` (30, the recorded figures compared too): setup +10.560 ps at SS, hold +4.152 ps at FF, no pin over the slew limit, lvs clean, drc clean on the 145 of 722 windows that signoff draws, static IR drop 1.33% VDD and 1.25% VSS. The first ECO round met setup with +6.4 ps but left hold at -5.2 ps on 9 scan inputs; the second round closed it.
- Every own check passes on r25: scan shift through all 11 chains, the four-state reset simulation of both routed netlists, flat timing across the hierarchy, clock insertion and skew, the Gray buses, SLVT share, utilization and channels.
- Two earlier whole runs of the top on r25 failed levels alone: the first read lane_rx's report from before the RTL change, and the second was started while lane_rx's new run had emptied that report's folder. The top's run must start after lane_rx's has ended (runs/r24_start_rule.rst).

## Release 1.1

Release 1.1 is signed off at both levels on its own RTL, which holds the start rule fault above: `signoff run` gives SIGNOFF PASS on lane_rx and on callisto_mlg, whole and with `--release`. Its layouts are lane_rx from r19 (built from commit 30c70f8, with the netlist of r11) and the top from r22, which is r19's routed top (commit 30c70f8) with the timing ECO of commit 071fae2. The sign-off runs were made at commit 1edbacc and the hand-off views (`make handoff TOP_VARIANT=eco`) come from the same databases, with the pin orders in doc/pins/ (runs/r22_swap_apart.rst). r23 rebuilt both layouts from a clean checkout of commit 1edbacc with `make signoff` in one piece, with the same netlists and SIGNOFF PASS at both levels, and `make handoff` there wrote the same views; the Gray-bus report in doc/gray_bus_report.txt, read from r22 at the release's commit, is now read from r23, with the same figures (runs/r23_clean_checkout.rst). The release is commit dde7ada, whose message begins "Release 1.1:"; `.ci/run` passed on a clean clone of it. Release 1.2 replaces it.

- lane_rx: SIGNOFF PASS whole (r19, and again in r20, r21 and r23) and with `--release` (r19, and again beside r22's whole run): 28 checks passed.
- callisto_mlg: SIGNOFF PASS on r22, whole (29 checks passed, and 30 in r23 with the recorded figures compared) and with `--release` (30, the recorded figures compared too): setup +5.594 ps at SS, hold +3.510 ps at FF, no pin over the slew limit, lvs clean, drc clean on the 145 of 722 windows that signoff draws, static IR drop 1.48%.
- Every own check passes on r22: scan shift through all 11 chains, the four-state reset simulation of both routed netlists, flat timing across the hierarchy, clock insertion and skew, the Gray buses, SLVT share, utilization and channels.

## Release 1.0

Release 1.0 is commit 64c0b4f. Its layouts are lane_rx from r11 and the top from r12, built from the RTL of commit 6d6919d and the flow and constraints of commit 06bb0e1. It is not signed off: the top missed setup by 11.9 ps on 5 endpoints, hold by 0.4 ps on 2 scan inputs at FF and the slew limit on 2 pins, and lane_rx alone gave SIGNOFF PASS. Release 1.1 replaced it, and release 1.2 replaces that.

The runs between the two releases: r14 built the top on the 40G stream unit change, and r18 and r19 repeated it to the routed database. r19 ran the timing ECO on it, and setup missed by 1.092 ps at SS on one deskew control endpoint (the top's `--release` run gave SIGNOFF FAIL on that alone). r20 raised the ECO's setup margin to 10 ps and missed by 0.011 ps on the same endpoint. r21 swapped three cells on that path to a faster threshold after the ECO's route and passed slack, but failed lvs, routing and drc, since the stage wrote the database after OpenROAD's extraction, which rewrites its wires. The stage now applies the swaps in a session of its own (commit 071fae2), and r22 is that ECO on the same routed top.

## Targets and results

Each figure names the run that made it (records in runs/). r11 built lane_rx from commit 661f815, r12 built the top from the RTL of 6d6919d with the flow of 06bb0e1, r13 rebuilt both levels from commit ab08a12 (lane_rx with the same netlist as r11), r14 built the top from the RTL of 1afb35c with the flow of 570fdf5, r16 rebuilt both levels from commit a4e4fb1 on a new machine (lane_rx with the same netlist again, the top the same as r14 as far as it went), r17 routed r16's top (the same as r14 pass by pass) and ran the timing ECO on it, r18 rebuilt both levels from commit f5742fa (lane_rx with the same netlist again, the top the same as r14 to the routed database), tried the changed ECO stage on lane_rx and ran it on the top with commit 6cb74c1, r19 rebuilt both levels from commit 30c70f8 (the same again) and ran the ECO of commit 1d94e6a, which buffers the slew that its repair leaves, on the top, r22 ran the ECO of commit 071fae2, which adds the threshold swaps, on r19's routed top, signed off at commit 1edbacc, r23 ran `make signoff` in one piece from a clean checkout of 1edbacc, with r22's results, and r24 and r25 built the top from the mended start rule of 1434d4c and 4bada88, lane_rx again with the same netlist in r24, and r25 ran the two rounds of the timing ECO on its top (runs/r24_start_rule.rst). "CI" is `make test` on 1afb35c and later, which runs `signoff run --only lock,design,bench,coverage,mutants` on the top.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Deskew throughput, workload run (rx clocks +100 ppm, 600 ns of skew, spacing 512) | at least 1.555 G blocks/s | 1.5606 | CI, bench workload (runs/workload.rst) |
| Throughput with the SerDes in phase | at least 1.555 G blocks/s | 1.5609 | CI, bench inphase |
| Blocks lost, duplicated or reordered | none | none in all twelve runs; none at zero delay on the synthesized netlists and on the routed netlists of r09, r12, r14, and r18, r19, r22 and r25 after the ECO | CI; runs/workload.rst |
| Line and branch coverage | 90% each | 99.7%, 99.7% | CI |
| Mutants caught, top | 85%, and 70% in control logic | 28 of 30, 17 of 20 | CI |
| Mutants caught, lane_rx | 85%, and 70% in control logic | 26 of 30, 18 of 20 | r14 function run, 1afb35c |
| Latency, partition output to host lane | at most 14 core cycles for every block | 10 to 14 on the bench, 40G rows with an inserted idle, eight idles, seven idles ahead of one block or a regenerated marker row included, with no bank write wait in any measured row | bench latency; design review row 17 |
| Latency at the pins, lanes aligned | 6 rx_clk + 19 core_clk (37.6 ns) | 32.5 ns (40G), 29.5 ns (10G) | bench latency |
| lane_rx setup and hold, signoff | not negative, every mode and corner | +0.169 ns, +0.018 ns | r11 layout, rebuilt the same in r13, r16, r18, r19 and r24; signoff again up to r24, whole and with `--release` |
| lane_rx DRC, LVS, static IR drop | clean, clean, at most 0.5% | clean, clean, 0.12% | r11 layout, signoff again up to r24 |
| lane_rx die area | at most 6,710 um^2 | 6,702.6 um^2 | r13, ab08a12 |
| callisto_mlg setup and hold, signoff | not negative, every mode and corner | setup +10.560 ps at SS, hold +4.152 ps at FF, signoff's whole and release runs (release 1.1, r22: +5.594 ps and +3.510 ps; r25 before its second ECO round: +6.4 ps and -5.2 ps on 9 scan inputs, the ECO's own figures) | r25 ECO, 0b604fb |
| callisto_mlg setup and hold, flat across the hierarchy | not negative | +10.6 ps at SS, +4.2 ps at FF; +34.9 ps and +13.7 ps across partitions; every reset pin passes | r25 ECO, own checks |
| callisto_mlg slew | at most 320 ps | none over | r25 ECO, signoff |
| core_clk insertion and skew over registers, SRAM and partition flops | at most 590 ps and 100 ps | 578.4 ps and 83.8 ps, worst of both corners, with stream unit 0's clock gate an ICGx2 and two of its inner buffers BUFx12f (612.3 ps before the ECO) | r25 ECO, own checks |
| ctl_clk insertion | at most 420 ps | 397.6 ps | r25 ECO, own checks |
| rx_clk insertion and skew | at most 500 ps and 80 ps | 240.4 ps and 30.3 ps | r25 ECO, own checks |
| Gray buses, all 40 in the routed top, both corners | spread at most 150 ps, delay at most 700 ps | 46.0 ps, 146.9 ps (doc/gray_bus_report.txt, read from r25) | r25 ECO, own checks |
| SLVT share | at most 25% | 9.2% lane_rx, 8.3% top (8.8% with the partitions) | r24 and r25 own checks |
| Partition utilization, channels | 50% to 68%; at most 12 um | 66.2% of the free core; 10.2, 10.6 and 10.2 um | r24 and r25 own checks |
| callisto_mlg routing | no violation | 0, 724,124 um; the ECO's local routes 0 after 4 passes (724,400 um) and after 6 passes (724,747 um), and signoff's routing check passes | r25 |
| callisto_mlg DRC, LVS, static IR drop | clean, clean, at most 2.5% | clean on the 145 of 722 windows that signoff draws and on another 145 with `--seed 2`, clean, 1.33% VDD and 1.25% VSS | r25 ECO, signoff |
| callisto_mlg die area | at most 69,200 um^2 | 69,192 um^2 | r25 ECO, signoff goals |
| Cells at synthesis, buffers and ties aside | at most 1.5 times the locked figure, 52,000 for lane_rx and 83,000 for the top | 23,359 lane_rx; 83,011 top (83,534 at r14, 82,001 at r12, before the stream unit change) | r11; r25, signoff size on the flow's synthesis of the top |

## Tools

- `signoff`, the installed sign-off command, which judges every level
- OpenROAD and OpenROAD-flow-scripts, with the ASAP7 platform
- Yosys with `read_slang`
- Verilator 5 (`--binary --timing`) for the testbench, the lane FIFO test, the scan shift simulation and the gate-level workload run
- Icarus Verilog for the four-state reset simulation
- Python 3 with pytest for the reference model
- rumur for `make model`, which runs the Murphi models outside CI

## Tests

```
make test
```

This is what CI runs through `.ci/run`. It runs the model's tests, the lane FIFO test at depths 6 and 12, the four-state reset simulation of the RTL, `signoff run --only lock,design,bench,coverage,mutants` on the top, lane_rx through placement with its chains stitched and its constraint, supply, floorplan and scan shift checks, the top's synthesis, the reset simulation of both synthesized netlists, and `signoff run --early` on both levels. The function run, whose mutants take most of CI's time, gets all but two of the machine's threads (at least 4), since the flow stream beside it runs mostly one thread; the other signoff runs get half the machine, 4 to 8.

`make signoff` builds both levels from the RTL to GDS, runs the timing ECO on the routed top (`make callisto_mlg-eco`), runs `signoff` whole on lane_rx and on the top's ECO variant, and then the project's own checks (`make own-checks`): scan shift through every chain, the reset simulation of the routed netlists, flat timing across the hierarchy, clock insertion and skew, the Gray-bus report, the SLVT share, utilization and channels. It runs outside CI and takes several hours. The ECO stage made the top's setup worse in r17; changed to estimate every net it changes and to repair hold without the ctl_clk allowance, it closed setup and hold in r18. Since r19 it also buffers any pin that its slew repair leaves over the limit, which took the last slew pin, and the top's figures above are from its database (`TOP_VARIANT=eco`) where they name r19 or r22. After the local route it swaps cells on the worst setup path to a faster threshold of the same cell, whose outline and pins are the same, until setup reaches 5 ps (flow/scripts/vt_swap.tcl), and applies the swaps in a session of its own to the database written before its extraction (flow/scripts/eco_swap.tcl). r19 ran the steps of `make signoff` one at a time from an empty build folder. r20 and r21 ran `make signoff` in one piece on a clean tree with the build folder kept: the flow's stages were up to date by their files' dates, the lane_rx views were written again unchanged (a view is replaced only where its content differs, so the top is not built again), and the ECO and both signoff runs ran; each was stopped before the own checks once its fault was known. r23 ran it in one piece from a clean checkout of commit 1edbacc with an empty build folder, in 4 hours 29 minutes, and it ended with status 0: SIGNOFF PASS on both levels, every own check passing, and the same netlists as r22 (runs/r23_clean_checkout.rst). Since commit 2efc5d0 it runs a second round of the ECO stage on the first round's database (`make callisto_mlg-eco2`, the eco2 variant), for what the first round's local route leaves, and signs off and checks that variant (`TOP_VARIANT=eco2`).

`make handoff` writes each level's database, GDS, LEF, Liberty for each corner, netlist, SPEF, SDC of both modes and pin order to build/handoff/, copies the pin orders to doc/pins/ and writes the Gray-bus report to doc/gray_bus_report.txt. `make gate-workload` runs the bench's workload at zero delay on the routed netlists.

## Status

Closed:

- specification, review table, reference model, Murphi models and the twelve-run bench, with the coverage and mutant bars met at both levels
- the latency check on the bench for every block of a 10G pair and a 40G row, and the deskew two cycles shorter, so that rows without idle insertion leave within 10 to 14 cycles (6d6919d)
- the 40G marker cadence on restart, settled in the specification and checked across a realignment (bench mode40g)
- the 14-cycle latency of 40G rows with inserted idles or a regenerated marker row: the stream unit inserts into a free slot, at most once in eight blocks, and sends each marker beside the data (design review row 17)
- the size, at 83,534 cells in the flow's synthesis of the top, within the limit of 1.5 times the 83,000 that the plan sets from the first full synthesis
- lane_rx routed to GDS and signed off, whole and with `--release` (SIGNOFF PASS, r11, and again on r13, rebuilt from the committed files with the same netlist)
- the top routed to GDS with no routing violation (r12, and r14 on the stream unit change), with the Gray buses, SLVT share, utilization, channels, scan shift through all 11 chains and the four-state reset simulation passing on it
- the top's whole `signoff run` in one piece (r14): 26 checks pass, drc, lvs and ir among them
- both levels rebuilt from the committed files on a new machine (r16): lane_rx with the same netlist and SIGNOFF PASS whole again, the top the same as r14 in synthesis, placement, the tree and the global routes
- the top's setup, hold and clock insertion, by the timing ECO on r14's layout (r18): setup +0.117 ps at SS and hold +3.312 ps at FF in signoff's whole run, flat timing +0.1 ps and +3.3 ps, core_clk 579.4 ps with 89.1 ps of skew, and every own check passing on the ECO's database
- the top rebuilt again from the committed files (r18 and r19), the same as r14 through detailed routing, and lane_rx with the same netlist, SIGNOFF PASS whole and with `--release` (r19)
- the top's slew: the ECO buffers the pin that its repair left (r19), and electrical passes in signoff's whole run
- the reset bound counted from the pin at both levels, so that flat timing passes the reset paths too (r12 and r14)
- the hand-off target (`make handoff TOP_VARIANT=eco`, `TOP_VARIANT=eco2` since the second round), run whole on r18, r21, r22 and r25 and from a clean checkout on r23: pin orders in doc/pins/ (the same from r18, r19, r21, r22 and r23; the top's from r25, where 761 signal pins moved with the new placement and the clock pins stayed) and the Gray-bus report in doc/gray_bus_report.txt, read from r25 with the same figures as r19's, r22's and r23's; r21's GDS is faulty (runs/r21_threshold_swap.rst), and r22's views replace its
- `make signoff` in one piece on a clean tree with the build folder kept (r20, r21), redoing the ECO and both signoff runs (each stopped before the own checks once its fault was known); the timing views are replaced only where their content differs
- setup on the routed top by the ECO's threshold swap after its route (r22): +5.594 ps at SS and hold +3.510 ps at FF, with every own check passing; r21 had the same figures, but its ECO wrote the database after OpenROAD's extraction, which rewrote its wires, and lvs, routing and drc failed on it (runs/r21_threshold_swap.rst)
- the top signed off: SIGNOFF PASS on r22, whole (29 checks passed, drc and ir among them) and with `--release`, and lane_rx SIGNOFF PASS with `--release` beside it; release 1.1 is marked on these layouts
- `make signoff` in one piece from a clean checkout with an empty build folder (r23, commit 1edbacc): both levels rebuilt with r22's netlists, SIGNOFF PASS on both and every own check passing, and `make handoff` and `make gate-workload` passing in the same checkout, with views equal to r22's (the GDS in content, the SPEF but for its date line, lane_rx's database not traced)
- the deskew start rule: a stream whose lanes are up to 60 blocks apart, the skew limit (runs/skew_and_stops.rst), starts and runs (commits 1434d4c and 4bada88; bench skew, which starts a pair 61 blocks apart and fails on the earlier RTL, and the model's tests at 61 and 62 blocks), and the top laid out again on it (r25), with two rounds of the timing ECO, every own check and the hand-off passing on it, and signed off: SIGNOFF PASS on r25's top whole (29 checks passed) and with `--release` (30), and on lane_rx with `--release`; release 1.2 is marked on these layouts
- the workload run at +100 ppm, on the RTL and at zero delay on the synthesized and routed netlists, r14's and r23's included (runs/workload.rst)

Open:

- signoff's drc runs the deck on a draw of the die's windows: on r25, 145 of 722 in the whole and the release run and another 145 with `--seed 2` (drc alone) passed, at most 290 of the 722 with their overlap unread; release 1.1's r22 had the same coverage.
- `make test` in a build folder that holds routed results writes lane_rx's views again from its placement. `make VIEW_SOURCE=6_final lane_rx-views` must follow it before any run on the top.
- mutants that survive the bench: top 18, 24, 91, 92 and 96, lane_rx 7, 12, 19, 21, 101 and 105 (the bars are met, no pin shows any of them, and doc/plan.rst (Surviving mutants) gives the reason for each; top 18 and 92 need a queue state that no input reaches).
- the latency run's partition phases are fixed so that no bank write waits in a measured row, which the run counts. With random phases, rows with an insertion have left at 15 cycles behind such waits, so the 14-cycle figure holds only without bank contention, as the requirements state it.
- core_clk stops within the lane FIFO's cover (about 90 ns at depth 8) lose no block in the FIFOs, but a stream whose lanes are skewed can then overrun its ring, stop with ALIGN_LOSS and restart on a later marker row, and the backlogs of stops that come before it is worked off add up even on aligned lanes (doc/interface.rst, lane_rx ports; runs/skew_and_stops.rst). The requirements give core_clk as a running clock, so the outcome is stated and the design is not changed for it.
- the readers work off a backlog slowly on a 10G stream beside 40G octets: after one 80 ns stop with both octets in 40G mode, one 10G stream took 1.8 to 6.4 us in 3 of 32 runs and kept its backlog to the end of the run (40 us) in a fourth, against less than 1.2 us in the other 28 runs and less than 0.9 us in all 32 runs with ten 10G streams. The cause in the readers' arbitration or credits was not traced (runs/skew_and_stops.rst).
- the runs of runs/skew_and_stops.rst (all ten streams at 60, 60.5 and 61 blocks of skew, and the core_clk stops) were made on a copy of the bench that is not kept, and no project test covers them. The bench's skew run starts one pair 61 blocks apart beside lanes within 16 blocks, and its stall run holds core_clk for 28 to 40 ns at a time.
- the lane FIFO overflow runs only in the partition's own bench (`+overflow`) and reaches the FIFOs of partitions 0 and 1, so a mutant of the top's draw in a FIFO of partition 2 or 3 meets no overflow
