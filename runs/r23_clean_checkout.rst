r23: ``make signoff`` in one piece from a clean checkout
========================================================

A fresh clone of commit 1edbacc, with an empty build folder, ran
``make signoff`` in one piece, with nothing done by hand between its steps:
both levels from the RTL to GDS in the order of ``make implement``, the
timing ECO on the routed top, ``signoff`` whole on lane_rx and on the top's
ECO variant, and the project's own checks. Each level ran at its fixed
thread count (4 for lane_rx, 8 for the top, 7 for each signoff run), beside
r22's sign-off runs in the first two hours and one CI run.

Implementation
--------------

lane_rx came out as in r11 to r19: the routed netlist has the same SHA-1
(fa0a47b5) and detailed routing ended at 106,397 um with 0 violations. The
top repeated r19 step by step: synthesis gave the same database (SHA-1
b7b52adc), and the tree step, the global routes and detailed routing gave
the same figures::

    [INFO FLW-0834] clock_tree: 8 taps, 20 clock gates (18 through a feed buffer), 4 partition pins, 7467 leaf sinks, 29 nets for the tree builder
    [INFO GRT-0018] Total wirelength: 904232 um
    [INFO FLW-0846] post_grt: before repair, setup -64.3 ps, hold -13.1 ps
    [INFO FLW-0847] post_grt: after repair, setup 4.6 ps, hold 10.0 ps
    Total wire length = 727162 um.

Detailed routing of the top took 51 minutes at 8 threads, up to 33 GB. The
implementation took 2 hours 41 minutes.

Timing ECO
----------

The ECO stage repeated r21 and r22: the same repairs (51 cells added, 37
resized), 6,467 nets rerouted, five passes of the local route (12,782,
5,113, 201, 1 and 0 violations) to 727,370 um, up to 38.5 GB, and the same
three threshold swaps, applied in their own session::

    [INFO FLW-0892] eco after: setup wns -0.0 ps
    [INFO FLW-0892] eco after: hold wns 3.5 ps
    [INFO FLW-0883] vt_swap: 3 cells swapped, 0 backed out, setup wns 5.6 ps (target 5.0 ps), hold wns 3.5 ps
    [INFO FLW-0878] eco_swap: 3 cells swapped

The stage took 55 minutes. The routed netlist has r22's SHA-1 (d2dc1c24), so
r23's top is r22's, rebuilt from committed files alone. The routed database that
``make handoff`` copies has the same SHA-1 as r22's (88f29d92), so the
layout picture of r22 (runs/figures/callisto_mlg_routed_r22.png) shows it,
and none was drawn again.

Sign-off
--------

Both signoff runs of the target passed. lane_rx, as in r19 to r22::

    SIGNOFF PASS lane_rx: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's whole run; its record check compared the figures with the
clone's runs/signoff.csv, which held r19's, within signoff's tolerances::

    PASS  slack        36 of 36 items passed, 326 s
    PASS  lvs          7 of 7 items passed, 548 s
    PASS  routing      6 of 6 items passed, 1202 s
    PASS  ir           2 of 2 items passed, 1381 s
    PASS  drc          3 of 3 items passed, 2150 s
            note: the deck ran on 145 of the die's 722 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2257 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=165.31 period_ns=1 setup_slack_ns=0.005594 hold_slack_ns=0.00351 timed_endpoints=65759 ...
    SIGNOFF PASS callisto_mlg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures are r22's: setup +5.594 ps at SS, hold +3.510 ps at FF, 727,370
um of wire, 165.3 mW.

Own checks
----------

The own checks that close the target passed, with r22's figures::

    SCAN SHIFT PASS: 2 chains, 5168 cycles
    SCAN SHIFT PASS: 11 chains, 8180 cycles
    RESET SIM PASS
    RESET SIM PASS
    PASS  flat_timing      callisto_mlg: setup WNS +5.6 ps (func slow), hold WNS +3.5 ps (func fast), TNS 0.0 / 0.0 ps, across partitions +22.4 / +11.5 ps
    PASS  clock_insertion  callisto_mlg: worst of both corners, insertion / skew: core_clk 578.7 / 88.0 ps, ctl_clk 346.6 ps, rx_clk 240.4 / 30.3 ps
    PASS  gray_bus         callisto_mlg: 40 buses, worst spread 46.0 ps (u_lane3/g_lane[1].read, slow), worst launch to synchronizer 146.9 ps (u_lane3/g_lane[1].read, slow)
    PASS  slvt_share       callisto_mlg: 6,854 of 101,782 cells are SLVT (6.7%, at most 25%) in 6_final.v; with the four partitions 8.1%
    PASS  utilization      callisto_mlg: 42.5% of the free core (target 0 to 75%) in 6_final.odb
    PASS  channels         callisto_mlg: 10.2 10.6 10.2 um (at most 12) in 6_final.odb

lane_rx's own checks passed as in r22 (core_clk 151.3 / 12.8 ps, rx_clk
237.3 / 30.3 ps, SLVT 9.2%, utilization 66.2%). ``make signoff`` ended with
status 0 after 4 hours 29 minutes.

Hand-off and the workload
-------------------------

In the same checkout, ``make handoff TOP_VARIANT=eco GRAY_RUN=r23`` then
wrote every view of both levels in 7 minutes, and ``make gate-workload
TOP_VARIANT=eco`` passed on the routed netlists (1.5606 G blocks/s, 1,260 to
1,327 blocks checked in order on each host lane, 347 s to build and 11 s to
simulate; runs/workload.rst). Of the files that the checkout tracks, only
doc/gray_bus_report.txt changed, in its second line alone ("Database of run
r23, read at commit 1edbacc"); it is committed from this run. The pin orders
came out equal to the committed ones.

The views were compared by SHA-1 with those that ``make handoff`` wrote from
r22 in the kept build folder:

- equal: both netlists, the Liberty views of every corner, the LEFs, the
  SDC of both modes, the pin orders and the top's database;
- the SPEF files differ in their ``*DATE`` line alone (``diff``);
- the GDS files differ in a few hundred bytes; KLayout's ``LayoutDiff``
  found their content identical at both levels, and the same comparison
  reported a difference on a copy of lane_rx's GDS with one shape removed;
- lane_rx's database differs in 588 bytes of the same length, which were
  not traced.

So release 1.1's layouts are rebuilt by ``make signoff`` and ``make
handoff`` from a clean checkout, and r23 closes the target's run in one
piece: SIGNOFF PASS on both levels and every own check passing.
