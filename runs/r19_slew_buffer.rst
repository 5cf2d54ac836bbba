r19: both levels rebuilt, and the timing ECO buffers the slew that its repair leaves
====================================================================================

The build folder was empty again, so r19 took both levels from the RTL
through the flow in the order of ``make implement`` (commit 30c70f8), at
each level's fixed thread count, and then took the steps of ``make signoff``
one at a time: the timing ECO with the stage of commit 1d94e6a, ``signoff``
whole on both levels, the project's own checks, and besides ``--release``
on both levels. While the levels were built, the ECO stage was changed to
take the one slew pin that r14 and r18 had left.

Rebuild
-------

lane_rx came out as in r11, r13, r16 and r18: the routed netlist has the
same SHA-1 (fa0a47b5) and detailed routing ended at 106,397 um with 0
violations, in 26 minutes at 4 threads. Its whole run and its release run,
at 4 threads beside the top's flow, both passed::

    SIGNOFF PASS lane_rx: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top repeated r14 and r18 exactly: synthesis gave the same database
(SHA-1 b7b52adc), and the tree step, the global routes and detailed routing
gave the same figures::

    [INFO FLW-0834] clock_tree: 8 taps, 20 clock gates (18 through a feed buffer), 4 partition pins, 7467 leaf sinks, 29 nets for the tree builder
    [INFO GRT-0018] Total wirelength: 904232 um
    [INFO FLW-0846] post_grt: before repair, setup -64.3 ps, hold -13.1 ps
    [INFO FLW-0847] post_grt: after repair, setup 4.6 ps, hold 10.0 ps
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 727162 um.

Detailed routing took 66 minutes at 8 threads (56 in r18). The constraint
checks on 6_final found no failure in either mode.

The slew pin
------------

r14 and r18 left one pin over the 320 ps slew limit: ``_089784_/Y``, an
INVx3 of the register block at the west edge that drives
``cfg_lane_enable[19]`` over about 270 um of wire to ``u_lane3``, at
0.348 ns (r14) and 0.352 ns (r18, after the ECO). The ECO's
``repair_design`` counted it among its 5 slew violations and left it.

OpenROAD's ``repair_design`` judges a net by models of its own. Read in
the resizer's source, it first sizes the driver on the net's load taken as
one lumped capacitance, keeping the smallest size that meets the limit on
that model, and it then places buffers along a Steiner tree whose wires it
estimates from the layer RC, with Elmore delays. The timer instead
calculates the driver's slew on the extracted RC network. That on a net of
270 um the repair's models come out under the limit while the timer reads
0.35 ns is the explanation that fits the log (the violation counted, no
size changed, no buffer placed, with either parasitics source); the two
models' figures for this net were not printed. The models are the tool's,
so the ECO stage now checks what they leave against the timer.

The stage (flow/scripts/eco.tcl, "Slew that the repair leaves") reads the
timer's slew violators after ``repair_design`` from ``report_check_types
-max_slew -violators``. Each line must parse and the pins must agree with
the timer's violation count, or the stage stops (FLW-0886); on the first
attempt on the top it stopped on the report's corner suffix, which the
parser then learned. Each net with a pin still over gets
ECO_SLEW_BUFFER_CELL (BUFx4_ASAP7_75t_R) half-way along it, after the
driver when the driver's pin is over, before the loads that are over
otherwise, moved off any block on which the half-way point lands. The
setup and hold repairs that follow see the buffer.

A trial on lane_rx's routed database with the slew limit tightened until
16 pins of one net were over put one buffer before those 16 of its 88
loads; afterwards no pin was over on the estimates, and legalization moved
the buffer 0.3 um. Two more faults showed on the top and were fixed before
its ECO ran through: ``insert_buffer -net`` stopped with RSZ-3001 on the
net, so the buffer's loads are named instead, and the net
``cfg_lane_enable\[19\]``, which the database holds with its brackets
escaped, was not found in the timer once they had been escaped again.

Timing ECO on the top
---------------------

``make callisto_mlg-eco`` ran on r19's routed top at 8 threads::

    [INFO FLW-0892] eco before: setup wns -24.6 ps
    [INFO FLW-0892] eco before: hold wns -1.9 ps
    [INFO FLW-0890] eco: clock gate u_stream_output.g_unit\[0\].u_gate.u_gate.u_icg, 1219 registers, latest 620.9 ps, with ICGx2_ASAP7_75t_L and 10 of 49 inner buffers BUFx12f_ASAP7_75t_L 577.5 ps
    [INFO FLW-0890] eco: 1 clock gates over 580 ps at slow
    [INFO FLW-0889] eco slew repair: 6 changed nets, 0 estimated from placement, 57.7 fF of wire
    [INFO FLW-0885] eco: 1 pins over their slew limit after repair_design
    [INFO FLW-0885] eco: BUFx4_ASAP7_75t_R on cfg_lane_enable\[19\], before 1 of its 1 loads (the driver's pin over), at (146.3, 93.7) um
    [INFO FLW-0885] eco: 1 buffers for slew that repair_design left
    [INFO FLW-0889] eco slew buffers: 8 changed nets, 0 estimated from placement, 107.7 fF of wire
    [INFO FLW-0885] eco: 0 pins over their slew limit after the slew buffers
    [INFO FLW-0889] eco setup repair: 12 changed nets, 0 estimated from placement, 118.8 fF of wire
    [INFO FLW-0889] eco hold repair: 100 changed nets, 0 estimated from placement, 172.1 fF of wire
    [INFO FLW-0892] eco repaired: setup wns 3.4 ps
    [INFO FLW-0892] eco repaired: hold wns 5.2 ps
    [INFO FLW-0893] eco: 51 cells added
    [INFO FLW-0893] eco: 28 cells resized
    [INFO FLW-0893] eco: 0 cells removed
    [INFO FLW-0894] eco: 6427 nets rerouted
    [INFO FLW-0896] eco: local route, 6427 nets rerouted, 0 routing violations
    [INFO FLW-0892] eco after: setup wns -8.5 ps
    [INFO FLW-0892] eco after: hold wns 3.1 ps
    [INFO FLW-0888] eco: 100 changed nets, wire 172.1 fF as estimated in repair, 147.6 fF extracted
    Total wire length = 727336 um.

Against r18's ECO on the same routed top, the stage added the one BUFx4
(51 cells added, 50 in r18), the setup repair changed 12 nets (10), the
hold repair 100 (98), and one more net was rerouted (6,427). The local
route took four passes again (12,590, 4,997, 132, 0). OpenROAD reads setup at
-8.5 ps after the route, with both corners in one session; its path was
not printed. In r18 the same reading, -6.4 ps, was on a core_clk to ctl_clk
path that signoff, timing the corners apart, passed. Signoff's figures are
below.

Sign-off of the ECO database
----------------------------

``signoff run signoff/callisto_mlg.toml -D variant=eco --record`` ran whole
at 6 threads beside the other runs, in 49 minutes. The pending list was
emptied before it began, since the slew row was expected to go, so the
setup miss reads as a failure rather than an open item::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 56 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  grid         7 of 7 items passed, 86 s
    PASS  structure    7 of 7 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 178 s
    PASS  crossings    6 of 6 items passed, 430 s
    PASS  bench        19 of 19 items passed, 465 s
    PASS  parasitics   3 of 3 items passed, 522 s
    PASS  electrical   13 of 13 items passed, 523 s
    FAIL  slack        35 of 36 items passed, 530 s
    PASS  corners      11 of 11 items passed, 536 s
    PASS  macros       11 of 11 items passed, 682 s
    PASS  lvs          7 of 7 items passed, 700 s
    PASS  coverage     3 of 3 items passed, 724 s
    PASS  exceptions   3 of 3 items passed, 1237 s
    PASS  clocks       16 of 16 items passed, 1238 s
    PASS  constrained  19 of 19 items passed, 1238 s
    PASS  sdc          26 of 26 items passed, 1239 s
    PASS  routing      6 of 6 items passed, 1471 s
    PASS  power        7 of 7 items passed, 1608 s
    PASS  gatesim      24 of 24 items passed, 1625 s
    PASS  ir           2 of 2 items passed, 1787 s
    PASS  rtl          6 of 6 items passed, 2094 s
    PASS  drc          3 of 3 items passed, 2865 s
    PASS  mutants      2 of 2 items passed, 2914 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_deskew_gblocks_per_s=1.5606 bench_inphase_gblocks_per_s=1.5609 synth_cells=91709 die_area_um2=69192 core_area_um2=67894 cell_area_um2=14282 wire_length_um=7.2734e+05 power_mw=165.31 period_ns=1 setup_slack_ns=-0.001092 hold_slack_ns=0.003066 timed_endpoints=65759 exceptions=10 excepted_endpoints=248 max_delays_ns=0.7
    SIGNOFF FAIL callisto_mlg (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The one failing item::

    fail setup/func/SS: -0.001092 ns (at least 0), u_deskew.u_control.map_q[3][9]$_SDFFCE_PN0P_/QN to u_deskew.u_control.unread_q[4][12]$_DFFE_PP_/D; 1 of 32165 endpoints miss, by 0.001092 ns in all

Electrical passes (13 of 13): the buffer took the last pin over the slew
limit. Hold is +3.066 ps at FF (r18: +3.312 ps), the static IR drop 1.48%
on VDD and 1.43% on VSS, the power 165.3 mW at TT. The slack row now stands
in signoff/pending with its figure, and runs/signoff.csv holds the run's
figures (``--record``).

============================================  ==================  ==================  ==================
Routed top, signoff (SS, FF)                  r14 (flow)          r18 (ECO)           r19 (ECO)
============================================  ==================  ==================  ==================
Setup, worst (SS)                             -20.0 ps, 33        +0.117 ps           -1.092 ps, 1
Hold, worst (FF)                              -1.9 ps, 7          +3.312 ps           +3.066 ps
Pins over the slew limit                      65 (one net) and 1  1                   0
core_clk insertion and skew (own checks)      620.9, 133.7 ps     579.4, 89.1 ps      578.7, 87.4 ps
Cells added, resized by the ECO               -                   50, 28              51, 28
============================================  ==================  ==================  ==================

The top's ``--release`` run, started beside the whole run, was killed by the
kernel's out-of-memory handler after 350 s (exit 137; its main process held
10.8 GB while the whole run, the own checks and the gate workload ran), and
was started again alone once the own checks had ended:


Own checks, hand-off and the workload
-------------------------------------

``make own-checks TOP_VARIANT=eco`` ran beside the two signoff runs, in 10
minutes. Every check passed but the top's flat timing, which finds the same
setup miss as signoff::

    PASS  clock_insertion  lane_rx: worst of both corners, insertion / skew: core_clk 151.3 / 12.8 ps, rx_clk 237.3 / 30.3 ps
    PASS  gray_bus         lane_rx: 10 buses, worst spread 46.0 ps (g_lane[1].read, slow), worst launch to synchronizer 146.9 ps (g_lane[1].read, slow)
    PASS  slvt_share       lane_rx: 2,769 of 30,130 cells are SLVT (9.2%, at most 25%) in 6_final.v
    PASS  utilization      lane_rx: 66.2% of the free core (target 50 to 68%) in 6_final.odb
    FAIL  flat_timing      callisto_mlg: setup WNS -1.1 ps (func slow), hold WNS +3.1 ps (func fast), TNS -1.1 / 0.0 ps, across partitions +17.7 / +8.5 ps; setup WNS -1.1 ps in func slow (at least +0 ps)
    PASS  clock_insertion  callisto_mlg: worst of both corners, insertion / skew: core_clk 578.7 / 87.4 ps, ctl_clk 347.0 ps, rx_clk 240.4 / 30.3 ps
    PASS  gray_bus         callisto_mlg: 40 buses, worst spread 46.0 ps (u_lane3/g_lane[1].read, slow), worst launch to synchronizer 146.9 ps (u_lane3/g_lane[1].read, slow)
    PASS  slvt_share       callisto_mlg: 6,845 of 101,782 cells are SLVT (6.7%, at most 25%) in 6_final.v; with the four partitions 8.1%
    PASS  utilization      callisto_mlg: 42.5% of the free core (target 0 to 75%) in 6_final.odb
    PASS  channels         callisto_mlg: 10.2 10.6 10.2 um (at most 12) in 6_final.odb

The scan shift passed through every chain of both levels (``SCAN SHIFT
PASS: 11 chains, 8180 cycles`` on the top, ``2 chains, 5168 cycles`` on
lane_rx), and the four-state reset simulation of both routed netlists
passed, with the lanes enabled and with them gated. The clock figures equal
r18's to within 1.7 ps: the slew buffer is on a data net, and the clock
gate of stream unit 0 was changed as in r18 (620.9 ps to 577.5 ps at SS for
its 1,219 registers).

The missed path, timed flat at SS::

    u_deskew.u_control.map_q[3][9] (SDFHx1, clock 529.1 ps) -> 16 gates and buffers -> u_deskew.u_control.unread_q[4][12]/D
    data arrival 1412.8 ps, required 1411.7 ps (clock 447.3 ps, 30.0 ps uncertainty, 18.6 ps reconvergence, 24.3 ps setup)
    slack -1.1 ps

The endpoint is the one that set r14's worst setup path before any ECO
(-20.0 ps, from ``member_q[6][3]``); r18's ECO ended with every endpoint
passing. The pin
orders written from r19 by flow/scripts/write_pin_order.tcl equal the
committed ones of r18 for both levels. The layout picture is
runs/figures/callisto_mlg_routed_r19.png (save_image.tcl on the ECO's
6_final.odb, reduced to 1,120 pixels wide with ImageMagick).

``make gate-workload TOP_VARIANT=eco`` ran the bench's workload at zero
delay on the routed netlists (top SHA-1 6f12f5bf, lane_rx fa0a47b5) and
passed: 1.5606 G blocks/s, 16,386 source blocks in the window, 1,260 to
1,327 blocks checked in order on each host lane, no block lost, duplicated
or reordered (runs/workload.rst).

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL callisto_mlg (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

The release bars take no pending row, so the setup miss fails it; every
other check passes. lane_rx's release run gave SIGNOFF PASS (above).
