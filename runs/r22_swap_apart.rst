r22: the timing ECO with its threshold swaps applied apart
==========================================================

``make callisto_mlg-eco`` ran alone at commit 071fae2 on the base routed top
of r19 (kept in the build folder), at 8 threads. Its stage now writes the
threshold swaps to build/callisto_mlg/eco_swaps.txt and applies them in a
session of its own (flow/scripts/eco_swap.tcl) to the 6_1_fill.odb written
before the ECO's extraction, so that no database is written after
OpenROAD's extraction has rewritten its wires (runs/r21_threshold_swap.rst).

Timing ECO
----------

The ECO repeated r21 exactly: the same repairs (51 cells added, 37
resized), 6,467 nets rerouted, five passes of the local route (12,782,
5,113, 201, 1 and 0 violations; 14.5, 24.6, 8.4, 0.7 and 0 minutes of
passes, up to 36 GB) and 727,370 um of wire, and the swap chose the same
three cells::

    [INFO FLW-0892] eco after: setup wns -0.0 ps
    [INFO FLW-0892] eco after: hold wns 3.5 ps
    [INFO FLW-0883] vt_swap: 3 cells swapped, 0 backed out, setup wns 5.6 ps (target 5.0 ps), hold wns 3.5 ps
    [INFO FLW-0878] eco_swap: _154818_ AND5x1_ASAP7_75t_R to AND5x1_ASAP7_75t_L
    [INFO FLW-0878] eco_swap: _153860_ AND5x2_ASAP7_75t_L to AND5x2_ASAP7_75t_SL
    [INFO FLW-0878] eco_swap: _154192_ AND5x2_ASAP7_75t_L to AND5x2_ASAP7_75t_SL
    [INFO FLW-0878] eco_swap: 3 cells swapped

The stage took 68 minutes; the routed netlist's SHA-1 is d2dc1c24, as in
r21, since the swaps change only masters.

Sign-off, in part
-----------------

There was not time for signoff's whole run, whose drc takes some 50
minutes, so the checks that r21 failed or that the swaps touch were run
alone (``--only lvs,slack,electrical,routing``, 7 threads, 8 minutes)::

    PASS  electrical   13 of 13 items passed, 288 s
    PASS  slack        36 of 36 items passed, 289 s
    PASS  lvs          7 of 7 items passed, 310 s
    PASS  routing      6 of 6 items passed, 486 s
    figures: wire_length_um=7.2737e+05 period_ns=1 setup_slack_ns=0.005594 hold_slack_ns=0.00351
    SIGNOFF PARTIAL callisto_mlg (not signed off): 4 passed; not run: lock, design, bench, ...

Setup is +5.594 ps at SS and hold +3.510 ps at FF, the figures of r21;
lvs and routing pass again, so r21's faults were those of the database
written after the extraction. drc and the other checks of the whole run
were not run on r22, and neither was the release run.

Own checks
----------

``make own-checks TOP_VARIANT=eco`` passed every check, beside the signoff
run, in 7 minutes::

    PASS  flat_timing      callisto_mlg: setup WNS +5.6 ps (func slow), hold WNS +3.5 ps (func fast), TNS 0.0 / 0.0 ps, across partitions +22.4 / +11.5 ps
    PASS  clock_insertion  callisto_mlg: worst of both corners, insertion / skew: core_clk 578.7 / 88.0 ps, ctl_clk 346.6 ps, rx_clk 240.4 / 30.3 ps
    PASS  gray_bus         callisto_mlg: 40 buses, worst spread 46.0 ps (u_lane3/g_lane[1].read, slow), worst launch to synchronizer 146.9 ps (u_lane3/g_lane[1].read, slow)
    PASS  slvt_share       callisto_mlg: 6,854 of 101,782 cells are SLVT (6.7%, at most 25%) in 6_final.v; with the four partitions 8.1%
    PASS  utilization      callisto_mlg: 42.5% of the free core (target 0 to 75%) in 6_final.odb
    PASS  channels         callisto_mlg: 10.2 10.6 10.2 um (at most 12) in 6_final.odb

lane_rx's own checks passed as in r19 (core_clk 151.3 / 12.8 ps, rx_clk
237.3 / 30.3 ps, SLVT 9.2%, utilization 66.2%). The scan shift passed
through every chain (11 chains in 8,180 cycles on the top, 2 in 5,168 on
lane_rx), and the four-state reset simulation of both routed netlists
passed, with the lanes enabled and gated. The layout picture is
runs/figures/callisto_mlg_routed_r22.png.

Hand-off and the workload
-------------------------

``make handoff TOP_VARIANT=eco GRAY_RUN=r22`` ran whole at commit 8e6217a,
in 6 minutes: the pin orders of both levels came out equal to the committed
ones, and doc/gray_bus_report.txt, read from r22, has r19's figures (46.0
ps of spread, 146.9 ps of delay, both at SS). ``make gate-workload
TOP_VARIANT=eco`` passed on r22's routed netlists (top SHA-1 d2dc1c24,
lane_rx fa0a47b5): 1.5606 G blocks/s, 1,260 to 1,327 blocks checked in
order on each host lane, no block lost, duplicated or reordered
(runs/workload.rst).

Whole and release runs
----------------------

In the next session, with the database unchanged in the build folder (top
SHA-1 d2dc1c24 as above), signoff ran whole on it at commit 1edbacc, at 7
threads with ``--record``, in 42 minutes, beside the lane_rx release run and
the start of r23::

    PASS  slack        36 of 36 items passed, 376 s
    PASS  lvs          7 of 7 items passed, 675 s
    PASS  routing      6 of 6 items passed, 1331 s
    PASS  ir           2 of 2 items passed, 1531 s
    PASS  mutants      2 of 2 items passed, 2510 s
    PASS  drc          3 of 3 items passed, 2530 s
            note: the deck ran on 145 of the die's 722 windows; --seed draws others
            note: 87665 markers lie in 20 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=165.31 period_ns=1 setup_slack_ns=0.005594 hold_slack_ns=0.00351 timed_endpoints=65759 ...
    SIGNOFF PASS callisto_mlg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed. The static IR drop is 1.48% (10.4 mV) on VDD and
1.43% on VSS, at most 2.5%, worst at the SRAM of clock_sram_7, as in r19.
drc found no violation on the 145 windows that it drew, and every wire,
via and cell of the database is in the GDS. The mean core_clk arrival at
the port registers is 495.9 ps at SS and 314.1 ps at FF (r19: 496.6 and
314.7). The figures went to runs/signoff.csv.

lane_rx's release run, on r19's lane_rx layout at the same commit and 3
threads, passed (21 minutes beside the other runs)::

    SIGNOFF PASS lane_rx: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's release run followed, at 6 threads beside r23's synthesis and
placement, in 41 minutes. It judged the same database with the release
bars and compared the figures with those just recorded::

    PASS  slack        36 of 36 items passed, 388 s
    PASS  lvs          7 of 7 items passed, 564 s
    PASS  drc          3 of 3 items passed, 2494 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS callisto_mlg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels are signed off on these layouts, and release 1.1 is marked on
them (README). signoff's drc, in both runs, ran the deck on the same 145
windows of 722 that its default draw picks. A third run, drc alone with
``--seed 2`` (``--only drc``, 6 threads, 21 minutes), drew another 145
windows and passed on them too (0 violations, 86,757 markers in the rules
that stock blocks break, against 87,665 in the first draw, so the draws
differ). How far the two draws overlap was not read, so at least 145 and
at most 290 of the 722 windows have been through the deck::

    PASS  drc          3 of 3 items passed, 1253 s
    SIGNOFF PARTIAL callisto_mlg (not signed off): 1 passed; not run: lock, design, bench, ...
