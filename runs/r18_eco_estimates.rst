r18: both levels rebuilt again, and the timing ECO's estimates for the nets it changes
=====================================================================================

The build folder was empty again, so r18 took both levels from the RTL
through the flow of commit f5742fa in the order of ``make implement``, at
each level's fixed thread count, while the ECO stage was changed as r17's
diagnosis called for and tried on lane_rx. The top's ECO then ran with the
changed stage (commit 6cb74c1) on the rebuilt top.

Rebuild
-------

lane_rx came out as in r11, r13 and r16: the routed netlist has the same
SHA-1 (fa0a47b5) and detailed routing ended at 106,397 um with 0 violations.
The route step took 43 minutes at 4 threads on an otherwise idle machine.

The top repeated r14 exactly. Synthesis gave the same database (SHA-1
b7b52adc), and placement, the tree step, the global routes and detailed
routing gave r14's figures::

    core_clk   max   slow  WNS      4.8 ps  TNS        0.0 ps  failing 0 of 32263
    core_clk   min   fast  WNS    -22.5 ps  TNS    -1986.1 ps  failing 207 of 32257
    [INFO FLW-0834] clock_tree: 8 taps, 20 clock gates (18 through a feed buffer), 4 partition pins, 7467 leaf sinks, 29 nets for the tree builder
    [INFO RSZ-0032] Inserted 3887 hold buffers.
    [INFO FLW-0847] post_grt: after repair, setup 4.6 ps, hold 10.0 ps
    [INFO DRT-0199]   Number of violations = 34012.
    [INFO DRT-0199]   Number of violations = 4709.
    [INFO DRT-0199]   Number of violations = 3321.
    [INFO DRT-0199]   Number of violations = 120.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 727162 um.

This machine is faster than r17's: the tree step took 18 minutes, the global
routes 17 and detailed routing 56 (116 in r17) at a peak of 33.5 GB, all at
8 threads. Synthesis to GDS took two hours. The constraint checks on
6_final found no failure in either mode. lane_rx's whole run on it
(``signoff run signoff/lane_rx.toml``, 4 threads, about 15 minutes beside the top's route) gave SIGNOFF
PASS with 28 checks passed.

The ECO stage
-------------

r17's ECO made setup worse (-20.0 ps to -122.2 ps at signoff) through hold
buffers that its hold repair had timed with no wire. The stage
(flow/scripts/eco.tcl) now:

- loads the routed database's global routes and sets the resizer's
  parasitics source to detailed_routing before the first repair, so that
  every net a repair makes or changes is estimated from its global route
  while the nets it leaves alone keep their extracted wires. The stage
  stops (FLW-0891) on a database that holds no global routes; a copy of
  lane_rx's routed database with its guides cleared stopped there.
- after each repair, counts the changed nets and their estimated wire, and
  estimates from placement any changed net that still has none, so that the
  next repair does not read it bare (FLW-0889).
- repairs hold against the SDC alone. The ctl_clk-to-core_clk allowance that
  the flow's repairs use made those paths read -41.6 ps on r14's extracted
  wires, where signoff passes all of them, and r17's hold buffers went onto
  exactly those paths. The final database is judged without any allowance.
- keeps a setup margin of 20 ps (ECO_HOLD_SETUP_MARGIN) on the paths that the
  hold repair pads, against 3 ps for the setup repair, and a hold margin of
  5 ps (was 2) for what the estimates miss (below).
- reports the changed nets' wire as estimated in repair against the
  extraction after the route (FLW-0888), and warns when setup ends worse
  than it began (FLW-0887).

Trial on lane_rx
----------------

lane_rx meets timing, so the trial forced repairs with a hold margin of
21 ps (``ECO_HOLD_MARGIN=21``, as r14's trials did), at 4 threads, on r18's
routed lane_rx. It ran twice: first with the hold repair's setup margin at
the setup repair's 3 ps (variant ecotrial), then with the stage as
committed, 20 ps (variant ecotrial2). Both gave the figures below to the
last digit. lane_rx's +166.9 ps of setup slack is far above either margin,
so the setup guard itself was not exercised::

    [INFO FLW-0889] eco slew repair: 0 changed nets, 0 estimated from placement, 0.0 fF of wire
    [INFO FLW-0889] eco hold repair: 486 changed nets, 0 estimated from placement, 320.6 fF of wire
    [INFO FLW-0893] eco: 243 cells added
    [INFO FLW-0894] eco: 1588 nets rerouted
    [INFO FLW-0896] eco: local route, 1588 nets rerouted, 0 routing violations
    [INFO FLW-0888] eco: 486 changed nets, wire 320.6 fF as estimated in repair, 228.5 fF extracted

The same trial with the parasitics source and guides left as in r17 (stopped
after the repairs) warned "no estimated parasitics. Using wire load models"
at the slew repair and left 53 of the 487 nets that the hold repair changed
with no wire::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO FLW-0889] eco hold repair: 487 changed nets, 53 estimated from placement, 305.5 fF of wire

============================================  ============  ============  ============
lane_rx, OpenROAD at both corners             before        repaired      routed
============================================  ============  ============  ============
Setup, worst (SS)                             +166.9 ps     +166.9 ps     +169.8 ps
Hold, worst (FF)                              +17.7 ps      +21.0 ps      +18.9 ps
Changed nets with no estimated wire           -             0 (r17: 53)   -
Changed nets' wire                            -             320.6 fF      228.5 fF
Routing violations                            0             -             0
============================================  ============  ============  ============

The estimates from global routes are high by about 40% on these short nets,
and hold came out 2.1 ps under what the repair had reached. The hold margin
of 5 ps covers that. The whole trial, local route with pin access included,
took 30 minutes each time.

Timing ECO on the top
---------------------

``make callisto_mlg-eco`` then ran with the changed stage on r18's routed
top, at 8 threads, in 55 minutes with its report and GDS steps::

    [INFO FLW-0892] eco before: setup wns -24.6 ps
    [INFO FLW-0892] eco before: hold wns -1.9 ps
    [INFO FLW-0890] eco: clock gate u_stream_output.g_unit\[0\].u_gate.u_gate.u_icg, 1219 registers, latest 620.9 ps, with ICGx2_ASAP7_75t_L and 10 of 49 inner buffers BUFx12f_ASAP7_75t_L 577.5 ps
    [INFO FLW-0889] eco slew repair: 6 changed nets, 0 estimated from placement, 57.7 fF of wire
    [INFO FLW-0889] eco setup repair: 10 changed nets, 0 estimated from placement, 68.9 fF of wire
    [INFO FLW-0889] eco hold repair: 98 changed nets, 0 estimated from placement, 122.2 fF of wire
    [INFO FLW-0892] eco repaired: setup wns 3.4 ps
    [INFO FLW-0892] eco repaired: hold wns 5.2 ps
    [INFO FLW-0893] eco: 50 cells added
    [INFO FLW-0893] eco: 28 cells resized
    [INFO FLW-0894] eco: 6426 nets rerouted
    [INFO FLW-0896] eco: local route, 6426 nets rerouted, 0 routing violations
    [INFO FLW-0892] eco after: setup wns -6.4 ps
    [INFO FLW-0892] eco after: hold wns 3.3 ps
    [INFO FLW-0888] eco: 98 changed nets, wire 122.2 fF as estimated in repair, 102.3 fF extracted

The local route took four passes (12,698, 4,913, 152, 0). The one setup miss
that OpenROAD reads after the ECO, -6.4 ps from
``u_deskew.u_control.running[6]`` (core_clk) to ``u_axi_regs.axi_rdata[6]``
(ctl_clk), is the setup side of the corner mix that the flow's hold
allowance is for: with both corners loaded, the capturing ctl_clk is given
the fast corner's source latency at the slow corner (the trunk's first
buffer 14.5 ps and the divider's clock-to-output 35.0 ps on the capture
side, against 30.8 ps at SS on the launch side). signoff, which times the
corners apart, passes that path.

Sign-off of the ECO database
----------------------------

``signoff run signoff/callisto_mlg.toml -D variant=eco --record`` ran whole
at 10 threads in 29 minutes::

    OPEN  electrical   11 of 13 items passed, 234 s
            fail slew/func/SS: 1 pins over; worst _089784_/Y 0.3521 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst _089784_/Y 0.3521 ns (at most 0.32)
    FAIL  slack        36 of 37 items passed, 244 s
            fail pending/*: nothing fails under the pending row callisto_mlg:slack: remove the row
    PASS  drc          3 of 3 items passed, 1704 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL callisto_mlg (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup and hold now pass in every mode and corner (setup +0.117 ps at SS,
hold +3.312 ps at FF), so the pending slack row was stale and is removed,
with the clock_insertion and flat_timing rows, whose own checks now pass.
``--only slack`` with the rows removed then passed::

    PASS  slack        36 of 36 items passed, 219 s

Every other check passed: lvs, ir (1.48%), drc, gatesim, rtl, routing,
clocks, mutants and levels among them. The figures are in runs/signoff.csv.

============================================  ==================  ==================  ==================
Routed top, signoff (SS, FF)                  r14 (flow)          r17 (ECO as it was) r18 (ECO)
============================================  ==================  ==================  ==================
Setup, worst (SS)                             -20.0 ps, 33        -122.2 ps, 297      +0.117 ps
Hold, worst (FF)                              -1.9 ps, 7          -0.8 ps, 1          +3.312 ps
Pins over the slew limit                      65 (one net) and 1  1                   1
core_clk insertion and skew (own checks)      620.9, 133.7 ps     -                   579.4, 89.1 ps
Cells added, resized by the ECO               -                   54, 29              50, 28
============================================  ==================  ==================  ==================

The slew miss
-------------

The one pin over the limit is ``_089784_/Y``, an INVx3 of the register
block at the west edge (x = 10.4 um) that drives ``cfg_lane_enable[19]``
alone to ``u_lane3``'s pin at x = 282 um, 62.8 fF of wire. r14's layout has
it too (0.348 ns), beside the 65 pins of the 114-load net that the ECO's
slew repair buffered. A session that loads r14's database as the ECO does
and runs the same ``repair_design`` counts 5 slew violations and repairs 4
nets, leaving this one at 348.5 ps, with the parasitics source set to
detailed_routing and with it set to placement alike. Why the repair passes
it by is not yet known; a buffer half-way along the net, or a stronger
driver, is what the net needs.

Release run
-----------

``signoff run signoff/callisto_mlg.toml -D variant=eco --release`` then ran
with the pending rows brought up to date, at 8 threads in 35 minutes::

    FAIL  electrical   11 of 13 items passed, 374 s
    PASS  slack        36 of 36 items passed, 379 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL callisto_mlg (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

The release bars take no pending row, so the slew pin fails it. Every other
check passes, the record check against runs/signoff.csv among them.

Own checks and hand-off
-----------------------

``make own-checks TOP_VARIANT=eco`` ran in 7 minutes. Its flat sessions
passed every check::

    PASS  flat_timing      callisto_mlg: setup WNS +0.1 ps (func slow), hold WNS +3.3 ps (func fast), TNS 0.0 / 0.0 ps, across partitions +15.8 / +11.0 ps
    PASS  clock_insertion  callisto_mlg: worst of both corners, insertion / skew: core_clk 579.4 / 89.1 ps, ctl_clk 348.2 ps, rx_clk 240.4 / 30.3 ps
    PASS  gray_bus         callisto_mlg: 40 buses, worst spread 46.0 ps (u_lane3/g_lane[1].read, slow), worst launch to synchronizer 146.9 ps (u_lane3/g_lane[1].read, slow)
    PASS  slvt_share       callisto_mlg: 6,845 of 101,781 cells are SLVT (6.7%, at most 25%) in 6_final.v; with the four partitions 8.1%
    PASS  utilization      callisto_mlg: 42.5% of the free core (target 0 to 75%) in 6_final.odb
    PASS  channels         callisto_mlg: 10.2 10.6 10.2 um (at most 12) in 6_final.odb

and the four-state reset simulation of both routed netlists passed. The
scan shift of the top could not build its simulation::

    %Error-MODMISSING: .../build/scan/callisto_mlg/callisto_mlg.v:436934:2: Cannot find file containing module: 'ICGx2_ASAP7_75t_R'

The scan models (tests/scan/scan_cells.v, shared with the gate workload)
held only the clock gate that the flow had used, ICGx1, and the ECO puts an
ICGx2 in stream unit 0. An ICGx2 model of the same function was added, and
``make scan-shift SHIFT_STAGE=6_final TOP_VARIANT=eco`` then passed::

    SCAN SHIFT PASS: 11 chains, 8180 cycles

``make handoff
TOP_VARIANT=eco`` wrote both levels' views in 7 minutes; the top's pin
order in doc/pins/ now comes from r18 (it was r12's, before the stream unit
change moved some west-edge pins), and the Gray-bus report from r18's ECO
database. The picture is runs/figures/callisto_mlg_routed_r18.png.

``make gate-workload TOP_VARIANT=eco`` first stopped on the same missing
model, and passed once it was added: 1,260 to 1,327 blocks checked in order
on each host lane, 1.5606 G blocks/s, as on r14 (runs/workload.rst).
