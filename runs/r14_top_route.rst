r14: the top on the 40G stream unit change
==========================================

r14 took the top from the RTL of commit 1afb35c, where the 40G stream units
send an inserted idle in the next free slot and each host lane's marker in
the cycle after its last block, through the flow of commit 570fdf5, at 8
threads. The flow before the timing ECO is that of r13. lane_rx is r13's
(the same netlist as r11) with its views written from the routed partition.

Synthesis and placement
-----------------------

Synthesis gave 83,534 cells, buffers and ties aside (82,001 in r12), and
15,433 scan flops. Placement came out better than r12's on ideal clocks::

    core_clk   max   slow  WNS      4.8 ps  TNS        0.0 ps  failing 0 of 32263
    core_clk   min   fast  WNS    -22.5 ps  TNS    -1986.1 ps  failing 207 of 32257

The worst setup path at placement runs in the deskew control
(``marker_ok_q`` into ``unread_q``), no longer in a stream unit.

Clock tree and global routes
----------------------------

::

    [INFO FLW-0834] clock_tree: 8 taps, 20 clock gates (18 through a feed buffer), 4 partition pins, 7467 leaf sinks, 29 nets for the tree builder
    [INFO FLW-0844] post_cts: scan_en port net from 15457 to 16 loads, test_mode port net 1 loads
    [INFO RSZ-0032] Inserted 3887 hold buffers.
    [INFO GRT-0018] Total wirelength: 904232 um
    [INFO FLW-0846] post_grt: before repair, setup -64.3 ps, hold -13.1 ps
    [INFO RSZ-0094] Found 127 endpoints with setup violations.
    [INFO FLW-0847] post_grt: after repair, setup 4.6 ps, hold 10.0 ps

The tree step took 41.5 minutes and the global routes with their repair 31.7.
The repair on the global routes stopped 10.4 ps short of its 15 ps margin.

The first start of the global routes was stopped after 7 minutes. A
``make test`` in the same build folder had written lane_rx's views again
from its placement, as the CI stream does, and those views give the
partition's outputs without its clock tree. The views were written again
from the routed partition (byte for byte those of r13), the top's synthesis
was repeated on them and gave the same database (SHA-1 b7b52adc, as the
first), and the global routes were started again.

Detailed routing
----------------

Detailed routing reached 0 violations after five passes, in 129 minutes at
8 threads, part of them beside a CI run::

    [INFO DRT-0199]   Number of violations = 34012.
    [INFO DRT-0199]   Number of violations = 4709.
    [INFO DRT-0199]   Number of violations = 3321.
    [INFO DRT-0199]   Number of violations = 120.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 730604 um.

Pin access took 10.5 minutes and the first pass 38.7. The constraint
checks on the routed database found no failure in either mode, with 24
macros placed (20 SRAMs and 4 partitions).

Sign-off
--------

``signoff run signoff/callisto_mlg.toml --record`` ran whole on the routed
top in 52 minutes at 10 threads::

    OPEN  slack        33 of 36 items passed, 762 s
            fail setup/func/SS: -0.020005 ns (at least 0), u_deskew.u_control.member_q[6][3]$_SDFFCE_PN0P_/QN to u_deskew.u_control.unread_q[4][12]$_DFFE_PP_/D; 33 of 32165 endpoints miss, by 0.2411 ns in all
            fail hold/func/FF: -0.001851 ns (at least 0), u_stream_output.g_pair[2].u_pair.u_sram.wdata_q[20]$_DFF_P_/QN to u_stream_output.g_pair[2].u_pair.g_lane[0].entry_q[84]$_DFFE_PP_/SI; 7 of 32097 endpoints miss
    OPEN  electrical   7 of 13 items passed, 757 s
            fail slew/func/SS: 65 pins over; worst _131466_/A2 0.3989 ns (at most 0.32)
    PASS  drc          3 of 3 items passed, 3135 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail lane_rx: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL callisto_mlg (not signed off): 26 passed; failed: levels; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: lvs, ir (1.58% on VDD, 1.43% on VSS), routing,
clocks, gatesim, rtl, equiv, mutants (28 of 30, 17 of 20) and the rest.
``levels`` failed because lane_rx's last whole run was made on the RTL of
122c11b, and the partition's design files have changed since (a comment in
the elastic pair). lane_rx was then run whole on the same layout (r11's, as in
r13)::

    SIGNOFF PASS lane_rx: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

and ``signoff run signoff/callisto_mlg.toml --only levels`` passed after it
(1 of 1 items). The partition's run started before a bench edit that merges
the two core reset cases into one task, and that edit was in the tree for
part of the run. The edit gives the same bench figures, mutants (28 of 30,
17 of 20, the same survivors) and coverage on the top.

The 65 slew pins are the loads of one net, 114 pins behind a BUFx10
(``place10927``), which the repair on the global routes passed on the
estimated wires. The hold misses are scan inputs of elastic pair 2's lane
entries, fed from the SRAM write data registers.

The own checks on the routed levels (``make own-checks TOP_VARIANT=base``)
gave::

    FAIL  flat_timing      callisto_mlg: setup WNS -20.0 ps (func slow), hold WNS -1.9 ps (func fast), TNS -241.1 / -7.7 ps, across partitions +19.1 / +10.4 ps
    FAIL  clock_insertion  callisto_mlg: worst of both corners, insertion / skew: core_clk 620.9 / 133.7 ps, ctl_clk 345.0 ps, rx_clk 240.4 / 30.3 ps
    PASS  gray_bus         callisto_mlg: 40 buses, worst spread 46.0 ps (u_lane3/g_lane[1].read, slow), worst launch to synchronizer 146.9 ps (u_lane3/g_lane[1].read, slow)
    PASS  slvt_share       callisto_mlg: 6,837 of 101,731 cells are SLVT (6.7%, at most 25%) in 6_final.v; with the four partitions 8.1%
    PASS  channels         callisto_mlg: 10.2 10.6 10.2 um (at most 12) in 6_final.odb

Scan shift through every chain and the reset simulations of the routed
netlists passed. The workload ran at zero delay on the routed netlists and
passed at 1.5606 G blocks/s (runs/workload.rst).

==========================================  ==================  ==================
Routed top                                  r12                 r14
==========================================  ==================  ==================
Setup, signoff (SS)                         -11.9 ps, 5         -20.0 ps, 33
Hold, signoff (FF)                          -0.4 ps, 2          -1.9 ps, 7
Pins over the slew limit (SS)               2                   65
core_clk insertion, skew (SS)               561.1 ps, 69.5 ps   620.9 ps, 133.7 ps
ctl_clk insertion (SS)                      325.9 ps            345.0 ps
Wire length                                 709,901 um          730,604 um
Detailed routing passes                     8                   5
Static IR drop, worst rail                  1.33%               1.58%
==========================================  ==================  ==================

Timing ECO
----------

The ECO stage was changed in commit ec23898 to route only the nets whose
pins changed or moved, since a changed round that routes every net again
takes about 90 minutes on the top. The router's own schedule runs its first
three passes over the whole die on the nets without wires alone, and those
passes cannot move the untouched wires that the new ones meet. The stage now
steps the router: one such pass, then DRC passes that rip up any net in a
violation, until none is left. The trials ran on the routed lane_rx at 3
threads, with the hold margin raised to force repairs::

    hold margin 18.3 ps   [INFO RSZ-0032] Inserted 4 hold buffers.
                          [INFO FLW-0894] eco: 8 nets rerouted
                          [INFO DRT-0199]   Number of violations = 79.
                          [INFO DRT-0199]   Number of violations = 4.
                          [INFO DRT-0199]   Number of violations = 0.
                          [INFO FLW-0896] eco: local route, 8 nets rerouted, 0 routing violations
    hold margin 21 ps     [INFO FLW-0893] eco: 244 cells added
                          [INFO FLW-0894] eco: 487 nets rerouted
                          [INFO DRT-0199]   Number of violations = 331.
                          [INFO DRT-0199]   Number of violations = 100.
                          [ERROR DRT-1231] Pin g_lane\[3\].u_marker_lock.distance\[1\]$_SDFFCE_PP1P_/SI does not have access point
                          [WARNING FLW-0898] eco: local route 1 stopped (DRT-1231), 1 more nets rerouted

=====================================  ===================  ===================
lane_rx ECO, 4 hold buffers            router's schedule    stepped
=====================================  ===================  ===================
Wall time of the stage                 stopped at 37 min    32.2 min
Violations after the first pass        79                   79
Violations at the end                  73, half way         0
Setup, hold after (OpenROAD)           -                    +171.6 ps, +18.3 ps
=====================================  ===================  ===================

Pin access and the first pass still cover the whole die, 24 of the 30
routing minutes on lane_rx. The second trial's retry was stopped 3 minutes
into its first pass, so a retry after DRT-1231 has not been seen to finish,
and the fallback to the whole reroute has not run. No trial resized, moved
or removed a cell. The stage has not run on the top.

Open after r14
--------------

- Setup at SS, -20.0 ps on 5 deskew control endpoints. The paths are the
  same logic that placement showed as worst (``member_q`` and
  ``marker_ok_q`` through about 920 ps of gates into ``unread_q`` and
  ``read_pointer_q``), and the capture flops are clocked 63 ps ahead of the
  launch flops. The tree, not the gates alone, sets the loss.
- Hold at FF, -1.9 ps on 5 endpoints of elastic pair 2, within the ECO's
  reach.
- Slew on one 114-load net, which the repair on the global routes left
  under its 20% margin on the estimated wires. The ECO's repair on the
  extracted wires is meant for this.
- core_clk's insertion and skew. Stream unit 0's clock gate is the one gate
  of the twenty that hangs on a trunk branch without a feed buffer, and the
  tree builder gave its gated net four levels (``clkbuf_0``, ``clkbuf_1_1_0``,
  ``clkbuf_3_4_0``, leaf), 185 ps from the gate to the flops. Unit 1's gate, for
  comparison, sits behind a feed buffer (``clock_gate_feed_7``). The earliest sinks are elastic pair 2's SRAM
  read registers at 487.2 ps. The tree of unit 0 must be fixed at its
  cause (a feed buffer or a shallower gated tree), then judged at the tree
  step, before the next route.
- The ECO had not finished on the top when this record was written, so
  ``make signoff`` has not been run in one piece, and no ``--release`` run
  has been made on r14. The hand-off views are still those of r12.
