r24 and r25: the top on the mended deskew start rule
=====================================================

The deskew start rule was mended so that a stream whose lanes are up to 61
blocks apart starts (commits 1434d4c and 4bada88). The top was laid out again
from the RTL, and lane_rx, whose RTL did not change, was rebuilt beside it
on a new machine with an empty build folder. Each level ran at its fixed
thread count (4 for lane_rx, 8 for the top).

lane_rx
-------

lane_rx came out as in r11 to r23: the routed netlist has the same SHA-1
(fa0a47b5) and detailed routing ended at 106,397 um with 0 violations. Its
views were written from the routed database (``make VIEW_SOURCE=6_final
lane_rx-views``) before the top's synthesis. The build took 50 minutes.

signoff's whole run on it, with the changed crossing reason of
``cfg_spacing``::

    SIGNOFF PASS lane_rx: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.16927 hold_slack_ns=0.017744 timed_endpoints=21418 ...

Its own checks passed with r22's figures (core_clk 151.3 / 12.8 ps, rx_clk
237.3 / 30.3 ps, SLVT 9.2%, utilization 66.2%).

r24: the first start rule, stopped
----------------------------------

r24 built the top from commit 1434d4c, where a lane whose marker is at age
61 is refused a start in a cycle in which its bank's write grant is high.
Placement on ideal clocks missed setup::

    core_clk   max   slow  WNS    -16.6 ps  TNS      -52.1 ps  failing 7 of 32303
    core_clk   min   fast  WNS    -19.0 ps  TNS    -2195.2 ps  failing 206 of 32297

All seven failing endpoints were ``unread_q`` flops of the deskew control,
on paths from a bank's write grant flop
(``u_deskew.g_bank[4].u_bank.grant[1]``) through the new term of the start
decision, where r14's placement had +4.8 ps on the same logic starting at
``marker_ok_q``. The tree step added 20 leaf sinks (7,487), the new flops.
The global routes gave::

    [INFO GRT-0018] Total wirelength: 891727 um
    [INFO FLW-0846] post_grt: before repair, setup -84.6 ps, hold -7.6 ps
    [INFO FLW-0847] post_grt: after repair, setup -0.2 ps, hold 8.6 ps

against r14's -64.3 ps before and +4.6 ps after. Commit 4bada88 moved the
check into the flop of ``marker_ok_q``, from the lane's staged block of the
next cycle, and its placement (r25, below) gave +22.5 ps, so r24 was
stopped in detailed routing.

r25: the top from commit 4bada88
--------------------------------

Placement on ideal clocks::

    core_clk   max   slow  WNS     22.5 ps  TNS        0.0 ps  failing 0 of 32263
    core_clk   min   fast  WNS    -19.0 ps  TNS    -1971.1 ps  failing 213 of 32257

The worst setup path at placement now runs from the reader's ``row_start``
into ``stop_lanes_q`` of the deskew control. The tree step found r19's 7,467
leaf sinks::

    [INFO FLW-0834] clock_tree: 8 taps, 20 clock gates (18 through a feed buffer), 4 partition pins, 7467 leaf sinks, 29 nets for the tree builder

The global routes, their repair and detailed routing::

    [INFO RSZ-0032] Inserted 3537 hold buffers.
    [INFO GRT-0018] Total wirelength: 899202 um
    [INFO FLW-0846] post_grt: before repair, setup -62.8 ps, hold -16.8 ps
    [INFO FLW-0847] post_grt: after repair, setup -29.6 ps, hold 7.9 ps
    Total wire length = 724124 um.
    [INFO DRT-0199]   Number of violations = 0.

The setup repair on the global routes reached its 15 ps margin on its own
estimates (348 endpoints repaired, 38 buffers added, 93 cells resized, 65
of them to a faster threshold), but the global routes that followed the
detailed placement left setup at -29.6 ps, where r14 kept +4.6 ps. The
paths behind that figure were not read. The tree step took 20 minutes, the
global routes with their repair 26 and detailed routing 54, at 8 threads,
up to 33 GB.

Timing ECO, first round
-----------------------

``make callisto_mlg-eco`` on the routed top::

    [INFO FLW-0892] eco before: setup wns -9.1 ps
    [INFO FLW-0892] eco before: setup failing endpoints 12
    [INFO FLW-0892] eco before: hold wns -12.5 ps
    [INFO FLW-0892] eco before: hold failing endpoints 2
    [INFO FLW-0890] eco: clock gate u_stream_output.g_unit\[0\].u_gate.u_gate.u_icg, 1219 registers, latest 612.3 ps, with ICGx2_ASAP7_75t_L and 2 of 50 inner buffers BUFx12f_ASAP7_75t_L 583.8 ps
    [INFO FLW-0892] eco repaired: setup wns 10.2 ps
    [INFO FLW-0892] eco repaired: hold wns 5.1 ps
    [INFO FLW-0893] eco: 39 cells added
    [INFO FLW-0893] eco: 15 cells resized
    [INFO FLW-0893] eco: 1 cells removed
    [INFO FLW-0894] eco: 6378 nets rerouted
    [INFO FLW-0892] eco after: setup wns 6.4 ps
    [INFO FLW-0892] eco after: hold wns -5.2 ps
    [INFO FLW-0892] eco after: hold tns -29.3 ps
    [INFO FLW-0892] eco after: hold failing endpoints 9
    [INFO FLW-0883] vt_swap: 0 cells swapped, 0 backed out, setup wns 6.4 ps (target 5.0 ps), hold wns -5.2 ps

The local route took four passes (13,031, 5,135, 116 and 0 violations) to
724,400 um, up to 37.8 GB, and the stage 57 minutes. Setup was met with 6.4
ps, but hold missed by up to 5.2 ps at FF on 9 endpoints, all scan inputs
(SI) in shift paths from stream unit 0's flops into flops of other clock
branches, for example::

    Startpoint: u_stream_output.g_unit[0].u_unit.scramble_state_q[8]$_SDFFE_PP0P_
    Endpoint: u_stream_output.g_lane[2].u_host.host_data[14]$_DFFE_PP_
                            312.50  312.50   clock network delay (propagated)
                            357.32  357.32   clock network delay (propagated)
                                   -5.16   slack (VIOLATED)

The round had made stream unit 0's clock gate faster (612.3 ps to 583.8 ps
at SS), which brings that unit's launch earlier than its neighbours'
captures, and its hold repair had seen these paths with 5 ps of margin
before the local route. A second round of the same stage on the first
round's database (commit 2efc5d0, ``make callisto_mlg-eco2``) repairs what
the local route left.

Timing ECO, second round
------------------------

``make callisto_mlg-eco2`` runs the same stage on the first round's
database. Its first two starts stopped in the slew repair on RSZ-0074: the
global routes that the first round's database holds predate that round's
changes (a net with a route to 3 of its 4 pins), and a fresh
``global_route`` there routed nothing (0 um) and the start stopped on a
net with a route to 1 of 20 pins. A second round now estimates the nets it
changes from placement (commit 0b604fb). Its third start::

    [INFO FLW-0892] eco before: setup wns 6.4 ps
    [INFO FLW-0892] eco before: hold wns -5.2 ps
    [INFO FLW-0890] eco: 0 clock gates over 580 ps at slow
    [INFO FLW-0889] eco setup repair: 2 changed nets, 0 estimated from placement, 6.5 fF of wire
    [INFO FLW-0889] eco hold repair: 46 changed nets, 0 estimated from placement, 31.3 fF of wire
    [INFO FLW-0892] eco repaired: setup wns 11.7 ps
    [INFO FLW-0892] eco repaired: hold wns 5.0 ps
    [INFO FLW-0893] eco: 23 cells added
    [INFO FLW-0893] eco: 3 cells resized
    [INFO FLW-0894] eco: 6212 nets rerouted
    [INFO FLW-0896] eco: local route, 6212 nets rerouted, 0 routing violations
    [INFO FLW-0888] eco: 46 changed nets, wire 31.3 fF as estimated in repair, 24.1 fF extracted
    [INFO FLW-0892] eco after: setup wns 10.6 ps
    [INFO FLW-0892] eco after: hold wns 4.2 ps
    [INFO FLW-0883] vt_swap: 0 cells swapped, 0 backed out, setup wns 10.6 ps (target 5.0 ps), hold wns 4.2 ps

The hold repair buffered 22 endpoints, the scan inputs among them. The
local route took six passes (8,214, 1,911, 68, 17, 17 and 0 violations) to 724,747 um, up to 37.6
GB, and the round 57 minutes.

Sign-off
--------

``signoff run signoff/callisto_mlg.toml -D variant=eco2 --record`` on the
second round's database, at 8 threads beside the own checks and the
hand-off, at commit 0b604fb::

    PASS  slack        36 of 36 items passed, 466 s
    PASS  lvs          7 of 7 items passed, 677 s
    PASS  ir           2 of 2 items passed, 1053 s
    PASS  routing      6 of 6 items passed, 1266 s
    PASS  drc          3 of 3 items passed, 2265 s
            note: the deck ran on 145 of the die's 722 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2323 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail lane_rx: build/signoff/lane_rx/report.json says PASS, but changed since: rtl/deskew_control.sv, rtl/deskew.sv
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=91145 ... wire_length_um=7.2475e+05 power_mw=165.63 period_ns=1 setup_slack_ns=0.01056 hold_slack_ns=0.004152 timed_endpoints=65759 ...
    SIGNOFF FAIL callisto_mlg (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check but levels passed. levels failed because lane_rx's signoff run
(above) was made on the tree of commit 1434d4c, and the inputs that its
report names include the top's RTL, which 4bada88 changed again. The other
figures: setup +10.560 ps at SS (``stop_lanes_q`` into ``read_pointer_q`` of
the deskew control), hold +4.152 ps at FF, no pin over the slew limit (worst
0.307 ns of 0.32), 724,748 um of wire, 165.6 mW, static IR drop 1.33% (9.33
mV) on VDD at an elastic SRAM and 1.25% on VSS, 83,011 cells at synthesis
(buffers and ties aside), and mutants 28 of 30 and 17 of 20 with the same
survivors as before. drc found no violation on the 145 windows that it
drew. The mean core_clk arrival at the port registers is 501.4 ps at SS and
319.4 ps at FF, and the mean ctl_clk arrival 366.4 ps and 204.0 ps. The
figures went to runs/signoff.csv. lane_rx's signoff run and the top's whole
run were then made again at commit e21005e, side by side::

    SIGNOFF PASS lane_rx: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    FAIL  levels       0 of 1 items passed, 0 s
            fail lane_rx: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL callisto_mlg (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The top's run, started while lane_rx's run had emptied its folder, failed
levels again, alone, with the same timing, lvs, drc (145 windows) and IR
results. It counted no power for the partitions (140.5 mW against 165.6 mW,
four times lane_rx's 6.286 mW less), so its figures were not kept, and
runs/signoff.csv holds the first run's. ``signoff run --only levels`` on the
same tree after lane_rx's run then passed (1 of 1).

The third whole run of the top, ``signoff run signoff/callisto_mlg.toml -D
variant=eco2 -j 8 --record``, was made at commit 8ea8007 (the same RTL,
constraints, flow and signoff configuration as e21005e) after lane_rx's run
had ended, with nothing else running::

    PASS  slack        36 of 36 items passed, 462 s
    PASS  power        7 of 7 items passed, 631 s
            note: each lane_rx counts with the 6.286 mW of its own run
    PASS  lvs          7 of 7 items passed, 701 s
    PASS  ir           2 of 2 items passed, 949 s
    PASS  routing      6 of 6 items passed, 1524 s
    PASS  drc          3 of 3 items passed, 2199 s
            note: the deck ran on 145 of the die's 722 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2268 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=91145 ... wire_length_um=7.2475e+05 power_mw=165.63 period_ns=1 setup_slack_ns=0.01056 hold_slack_ns=0.004152 timed_endpoints=65759 ...
    SIGNOFF PASS callisto_mlg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure it wrote to runs/signoff.csv equals the first run's, so the
file is unchanged. r25's top is signed off whole.

The release runs followed on the same tree, each with a folder of its own,
side by side: the top at 8 threads
(``--release --out build/signoff/callisto_mlg.release``) and lane_rx at 4
(``signoff run signoff/lane_rx.toml --release --out
build/signoff/lane_rx.release``), while lane_rx's whole run's folder, which
the top's levels check reads, was left as it was::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lane_rx: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 1960 s
            note: the deck ran on 145 of the die's 722 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS callisto_mlg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs compared the recorded figures with those they measured and
found each within its bound.

A further drc run on the same GDS, ``signoff run signoff/callisto_mlg.toml
-D variant=eco2 -j 8 --only drc --seed 2``, drew another 145 windows and
passed on them (18 minutes)::

    PASS  drc          3 of 3 items passed, 1086 s
            note: the deck ran on 145 of the die's 722 windows; --seed draws others
            note: 87108 markers lie in 20 rules that stock blocks break too, and are not judged

At most 290 of the 722 windows have been through the deck on r25; the
overlap of the two draws was not read.

Own checks
----------

``make own-checks TOP_VARIANT=eco2`` passed every check::

    SCAN SHIFT PASS: 2 chains, 5168 cycles
    SCAN SHIFT PASS: 11 chains, 8180 cycles
    RESET SIM PASS
    RESET SIM PASS
    PASS  flat_timing      callisto_mlg: setup WNS +10.6 ps (func slow), hold WNS +4.2 ps (func fast), TNS 0.0 / 0.0 ps, across partitions +34.9 / +13.7 ps
    PASS  clock_insertion  callisto_mlg: worst of both corners, insertion / skew: core_clk 578.4 / 83.8 ps, ctl_clk 397.6 ps, rx_clk 240.4 / 30.3 ps
    PASS  gray_bus         callisto_mlg: 40 buses, worst spread 46.0 ps (u_lane3/g_lane[1].read, slow), worst launch to synchronizer 146.9 ps (u_lane3/g_lane[1].read, slow)
    PASS  slvt_share       callisto_mlg: 8,464 of 102,006 cells are SLVT (8.3%, at most 25%) in 6_final.v; with the four partitions 8.8%
    PASS  utilization      callisto_mlg: 42.5% of the free core (target 0 to 75%) in 6_final.odb
    PASS  channels         callisto_mlg: 10.2 10.6 10.2 um (at most 12) in 6_final.odb

ctl_clk's insertion rose from r22's 346.6 ps to 397.6 ps (limit 420 ps);
the worst reset path is ``core_rst_n`` into ``u_lane3``, 347.9 ps of slack
against its 700 ps bound. lane_rx's own checks passed with r22's figures.

Hand-off and the workload
-------------------------

``make handoff TOP_VARIANT=eco2 GRAY_RUN=r25`` wrote every view of both
levels. lane_rx's pin order came out equal to the committed one; the top's
clock pins stayed where they were, and 761 of its signal pins moved with
the new placement (doc/pins/callisto_mlg_pins.csv, committed from this
run). The Gray-bus report was written again from a clean checkout of the
commit that holds that pin order (e21005e), with the same figures as r23's.
``make gate-workload TOP_VARIANT=eco2`` passed on the routed netlists
(385 s to build, 12 s to simulate, 1.5606 G blocks/s; runs/workload.rst).
The layout picture is runs/figures/callisto_mlg_routed_r25.png.
