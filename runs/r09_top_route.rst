r09: callisto_mlg with scan_en buffered and repair on the global routes
=======================================================================

r09 took the top from r08's placed database (3_place, unchanged) through the
tree, global and detailed routing, fill and GDS, with the fixes that r08's
paths called for (flow/callisto_mlg: post_cts.tcl, repair.tcl, pre_grt.tcl,
post_grt.tcl and config.mk). The RTL, the partitions' views (r06) and the
placement are r08's. Every thread count is 8.

.. image:: figures/callisto_mlg_routed_r09.png
   :width: 560

What r08 showed
---------------

r08's routed top, timed one corner a session (sta with the partitions'
Liberty views, as signoff times the top), read as signoff did: hold -70.1 ps
at FF on ctl_clk into core_clk (435 endpoints from ``u_axi_regs``), -30.1 ps
inside core_clk (178 register data inputs, 54 SI pins, 35 SRAM ``wd_in``
and 2 ``ce_in`` pins), setup -71.2 ps on stream queue and deskew paths.

- ctl_clk's source latency (the divider's clock-to-output, its inverter and
  the mux) is 133 to 157 ps at SS and 70 to 82 ps at FF. The tree step's
  hold repair, with both corners loaded, saw no miss on those paths: with
  the slow source latency at the fast corner, ctl_clk looks about 75 ps
  later than it is, which is the size of the miss.
- The tree step repaired on placement parasitics, with the clock nets
  estimated on M5. Routed, about two thirds of the clock wire lies on M2 and
  M3, and setup and hold inside core_clk lost up to 71 and 30 ps.
- ``scan_en`` was one net of 15,868 pins, since every repair saw it held at 0.

Changes
-------

- After the tree, ``repair_design`` runs with ``scan_en``'s case analysis
  lifted, which buffers it as a tree.
- Setup at the tree step is repaired to a margin of 40 ps
  (CTS_SETUP_SLACK_MARGIN).
- While hold is repaired, ctl_clk-to-core_clk paths carry 75 ps more hold
  uncertainty (CTL_HOLD_ALLOWANCE), taken off again before the database is
  written.
- After global routing, hold and then setup are repaired again on the global
  routes, and the changed nets are routed again (post_grt.tcl).
- The tree builder's non-default rule on its 58 root nets is taken off
  before global routing. The first attempt at r09, with the rule kept, ran
  the repair on the global routes for 24 minutes and then stopped in the
  incremental reroute::

      [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (44, 195) usage=65534 limit=3300

Tree
----

::

    [INFO FLW-0834] clock_tree: 8 taps, 20 early sinks, 4 partition pins, 7894 leaf sinks, 29 nets for the tree builder
    [INFO FLW-0842] post_cts: 20 SRAM clock pins on leaf buffers of their own
    [INFO RSZ-0038] Inserted 763 buffers in 1 nets.
    [INFO FLW-0844] post_cts: scan_en port net from 15868 to 16 loads
    [INFO RSZ-0094] Found 453 endpoints with setup violations.
        final | ... |   40.154 | ... | u_axi_regs.axi_rdata\[0\]$_SDFFE_PN0P_/D
    [INFO RSZ-0046] Found 2510 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1283 hold buffers.
    [INFO RSZ-0046] Found 2576 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3951 hold buffers.
    Took 920 seconds: source /work/main/flow/callisto_mlg/post_cts.tcl

The first hold pass (functional endpoints, 20 ps margin, the ctl_clk
allowance on) stopped at -113.8 ps with RSZ-0064; the second pass, over
every endpoint at 10 ps, ended at +10.0 ps. Timed on the tree database with
the fast corner alone (placement parasitics, the SDC's uncertainties only),
hold was at least +7.9 ps everywhere, and no ctl_clk path was within 10 ps.

Global routing
--------------

::

    [INFO FLW-0848] pre_grt: non-default rule taken off 58 nets
    [INFO GRT-0018] Total wirelength: 908554 um
    [INFO FLW-0846] post_grt: before repair, setup -46.9 ps, hold -4.5 ps
    [INFO RSZ-0046] Found 1062 endpoints with hold violations.
    [INFO RSZ-0046] Found 353 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 356 hold buffers.
    [INFO RSZ-0094] Found 121 endpoints with setup violations.
    [INFO FLW-0847] post_grt: after repair, setup -7.6 ps, hold 6.9 ps
    Took 1071 seconds: source /work/main/flow/callisto_mlg/post_grt.tcl

No layer overflowed (M2 35.45%, M3 32.52%, M4 26.03%, M5 10.75%, M6
20.45%, M7 0.63%). The slack figures here are the flow's, with both corners
in one session.

Detailed routing
----------------

Detailed routing converged to no violation in 5,111 s (r08: 7,617 s)::

    [INFO DRT-0199]   Number of violations = 35124.
    [INFO DRT-0199]   Number of violations = 4779.
    [INFO DRT-0199]   Number of violations = 3483.
    [INFO DRT-0199]   Number of violations = 86.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 731290 um.
    Total number of vias = 1092694.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    Design area 49018 um^2 72% utilization.

The flow's antenna check, which stalled on the unbuffered ``scan_en`` in r08,
now ran to its end, and the flow went on by itself to fill, the final report
and GDS (``make callisto_mlg-route``, 1 h 34 min from the routed guides).
The constraint checks on 6_final::

    check_constraints: func mode, 24 macros, 0 failures
    check_constraints: shift mode, 24 macros, 0 failures

The layout picture is flow/scripts/save_image.tcl on 6_final, scaled to
1,120 pixels by ImageMagick.

Own checks on the routed top
----------------------------

``own_checks.py callisto_mlg`` (routed top with the routed partitions, one
mode and corner a session), the reset simulation of the routed netlists and
the shift simulation (``make scan-shift SHIFT_STAGE=6_final``)::

    FAIL  flat_timing      callisto_mlg: setup WNS -121.8 ps (func slow), hold WNS +0.4 ps (func fast),
                           TNS -658.5 / 0.0 ps, across partitions -121.8 / +14.8 ps
    FAIL  clock_insertion  callisto_mlg: core_clk 623.2 / 589.5 ps, ctl_clk 421.3 ps, rx_clk 240.4 / 30.3 ps;
                           core_clk skew 370.1 ps at fast
    PASS  gray_bus         callisto_mlg: 40 buses, worst spread 46.0 ps, worst launch to synchronizer 146.9 ps
    PASS  slvt_share       callisto_mlg: 10,049 of 101,518 cells are SLVT (9.9%); with the four partitions 9.5%
    PASS  utilization      callisto_mlg: 42.8% of the free core
    PASS  channels         callisto_mlg: 10.2 10.6 10.2 um (at most 12)
    RESET SIM PASS         (lanes enabled, and lanes gated from power-up)
    SCAN SHIFT PASS: 11 chains, 8386 cycles

==============================  ======================  ======================
Figure (routed, own checks)     r08                     r09
==============================  ======================  ======================
Flat hold, func FF              -70.1 ps, 705 endpoints +0.4 ps
Flat hold, shift FF             -26.4 ps, 88 endpoints  +0.4 ps
Flat setup, func SS             -140.1 ps               -121.8 ps, 21 endpoints
core_clk insertion, SS          646.1 ps                623.2 ps
core_clk registers and SRAMs    not read                509.6 to 623.2 ps
ctl_clk insertion, SS           415.9 ps                421.3 ps
==============================  ======================  ======================

The worst flat setup misses are ``core_rst_n`` into the reset synchronizers
of ``u_lane3``, ``u_lane2`` and ``u_lane1`` (-121.8, -113.5 and -67.6 ps).
The rest, from -20.7 ps, are the stream queue's insert paths and the deskew
control paths that signoff reports too. The reset input's budget counts from the mean core_clk
arrival, 552 ps at SS, so the ``set_max_delay 700`` leaves 148 ps for the
300 um to ``u_lane3``'s first stage, where the wire and buffers take 250 ps.
Signoff's top-level view passes the same paths (+3.3 ps into ``u_lane2``),
because the partition's Liberty view gives the reset pin a setup time of
-74 ps, which credits the partition's own clock latency that
``-ignore_clock_latency`` leaves out of the flat reading. The core_clk skew
counted over every sink is the ctl_clk divider's own clock pin, at 33.7 ps;
the registers and SRAM pins span 113.6 ps. ctl_clk is 1.3 ps over its
420 ps, on the BIP clear registers.

Sign-off
--------

``signoff run signoff/callisto_mlg.toml -j 10 --record`` on r09's GDS, whole::

    PASS  lock, placement, design, grid, structure, bench, coverage,
          crossings, equiv, parasitics, corners, macros, lvs, power, gatesim,
          exceptions, clocks, constrained, sdc, routing, ir, mutants, drc,
          rtl, levels, goals
    OPEN  size         cells: 82989 cells (at most 51000), buffers and ties aside
    OPEN  electrical   slew/func/SS: 36 pins over; worst _103061_/A 1.496 ns (at most 0.32),
                       u_clock_entry.u_ctl_mux.u_select_inv/A 1.496 ns (at most 0.32)
                       (31 pins at TT, 39 at FF; the same in shift)
    OPEN  slack        setup/func/SS: -0.020685 ns (at least 0),
                       u_stream_output.g_unit[0].u_unit.insert_q$_SDFFE_PP0P_/QN to
                       u_stream_output.g_unit[0].u_unit.u_queue.entry_q[184]$_DFF_P_/D;
                       15 of 32987 endpoints miss, by 0.1093 ns in all
          drc          note: the deck ran on 145 of the die's 722 windows
    SIGNOFF OPEN callisto_mlg (not signed off): 26 passed; open: size, slack, electrical

It took 4,110 s, the rtl check being the last to end. The worst hold is
+0.4 ps at FF, in both modes; static IR drop reads 1.34%. The figures are
the callisto_mlg rows of runs/signoff.csv.

Against r08, every hold item now passes (r08: -70 ps at FF over 705
endpoints, -30 ps in shift over 286), setup went from -71 ps over 340
endpoints to -20.7 ps over 15, and the slew misses from 15,887 pins to 36.
The slew misses that remain are ``test_mode``, which each mode holds constant, so
that no repair ever sees it, and the configuration nets from the register
block to the partitions (up to 0.38 ns), which post_grt.tcl's timing repair
does not judge for slew.

The top's hand-off views were written again from r09
(``make callisto_mlg-handoff``).

Next
----

- Buffer ``test_mode`` as ``scan_en`` is buffered, with its case analysis
  lifted for that repair alone, and run ``repair_design`` on the global
  routes ahead of the timing repair.
- The 15 setup endpoints (-20.7 ps) and the slew misses are small enough for
  the ECO stage on the routed database.
- The reset inputs' ``set_max_delay 700`` counts from the mean core_clk
  arrival, so it leaves 148 ps from the pin to ``u_lane3``. Either the bound
  is restated from the pin, or the reset pins move nearer the partitions;
  the plan has to decide which.
