r08: callisto_mlg with the reworked tree, routed to GDS
=======================================================

r08 took the top, on the frozen RTL (d4e9e9e) and lane_rx's views of r06,
from detailed placement (the chains stitched again) through the tree, global
and detailed routing, fill and GDS (``make callisto_mlg-place
callisto_mlg-route``). A first attempt on r07's tree was stopped in its
first detailed-routing iteration once the reworked tree had shown better
figures at the tree step. Every thread count is 8.

.. image:: figures/callisto_mlg_routed_r08.png
   :width: 560

Tree
----

Reading r07's paths one corner at a time showed where its misses came from:

- The AXI register block was not spread over the die. Its 97 flops sit
  within 52 um of the west edge, and the ctl_clk tree below the mux took only
  about 115 ps. The late ctl_clk came from its source. The divider was clocked
  at 348 ps, after the trunk's run to the middle of the die and back, and an
  INVx1 drove a 55 um wire to the mux at 197 ps of slew. No fence was added.
- The -310 ps hold miss on ``u_axi_regs.axi_rdata[1]`` is an artefact of
  timing both corners in one session: the capture clock's path up to the
  divider was priced with slow delays at the fast corner (28.9 ps on
  ``clock_trunk_0`` against 14.3 ps). With the fast corner alone it read
  -19 ps.
- The clock-gate enable misses (-208 to -267 ps) were all launched from
  ctl_clk registers at 715 ps. The gated registers themselves were balanced
  with the ungated ones (mean 480 against 489 ps).
- SRAM clock pins on their wrappers' leaf nets arrived late, with 335 ps of
  slew on one pin at the fast corner, and hold into ``wd_in`` read -155 ps.
- 9,677 SI pins sat at +10 to +20 ps of hold at the fast corner, under the
  flow's 20 ps margin, so hold repair buffered almost every SI pin. Only 996
  were negative.
- Chain 8 ended in the far west band, and one buffer drove 370 um to
  ``scan_out[8]`` (584 ps).

The fixes are in clock_tree.tcl, post_cts.tcl and scan_stitch.tcl: the
divider on the first trunk repeater with five BUFx4 at the ctl_clk root, the
SRAM clock pins on BUFx12 of their own at register-leaf depth, hold on the
scan inputs repaired with its own 10 ps margin, and returning chains at the
top. Putting the SRAM pins on the tap nets was tried first and failed, since
the tree builder gave them a shallow tree 80 ps ahead of the registers.

::

    [INFO FLW-0872] scan_stitch: chain 8 on core_clk, 7874 flops, 21366 um, ...
                    last u_stream_output.g_pair\[4\].u_pair.u_sram.wdata_q\[47\]$_DFF_P_
    [INFO FLW-0834] clock_tree: 8 taps, 20 early sinks, 4 partition pins,
                    7894 leaf sinks, 29 nets for the tree builder
    [INFO FLW-0842] post_cts: 20 SRAM clock pins on leaf buffers of their own
    [INFO RSZ-0094] Found 9 endpoints with setup violations.
        final |  ...  |    1.390 |  ... | u_stream_output.g_unit\[2\].u_gate.u_gate.u_icg/ENA
    [INFO RSZ-0032] Inserted 4751 hold buffers.
    [INFO RSZ-0032] Inserted 3890 hold buffers.

==============================  ======================  ======================
Figure (placement parasitics)   r07                     r08
==============================  ======================  ======================
Setup at placement, SS          -327 ps (scan_out[8])   +31.2 ps
Setup endpoints before repair   596, worst -385 ps      9, worst -120 ps
Setup after repair, flow        -285 ps                 +1.4 ps
Hold buffers                    16,226                  8,641
Tree step, elapsed              28 min                  10 min
==============================  ======================  ======================

The project's own checks on the tree database (``own_checks.py callisto_mlg
--stage cts --partition-stage final``, one corner a session) read:

::

    FAIL  flat_timing      callisto_mlg: setup WNS -102.2 ps (func slow), hold WNS -2.9 ps (func fast)
    FAIL  clock_insertion  callisto_mlg: core_clk 580.5 / 547.0 ps, ctl_clk 421.2 ps, rx_clk 243.1 / 30.3 ps
    PASS  gray_bus         callisto_mlg: 40 buses, worst spread 46.0 ps, worst launch to synchronizer 146.9 ps
    PASS  slvt_share       callisto_mlg: 10,018 of 99,360 cells are SLVT (10.1%)

The core_clk skew of 547 ps is the divider's own clock pin, which now sits
33.5 ps from the pin. The next earliest sink is at 475.4 ps, so the registers
and SRAM pins spread over 105 ps. ctl_clk is 1.2 ps over its 420 ps. The flat
setup miss is ``core_rst_n`` to the first reset-synchronizer stage in
``u_lane3``, which has 700 ps from the west pin (``set_max_delay``) and needs
802 ps to reach the east end.

Routing
-------

Global routing had no overflow, with 905,687 um of wire (r07: 922,113 um)::

    M2     35.40%    M3     32.54%    M4     26.29%
    M5     10.96%    M6     19.72%    M7      0.59%
    [INFO GRT-0018] Total wirelength: 905687 um

Detailed routing converged to no violation in 7,617 s::

    [INFO DRT-0199]   Number of violations = 37353.
    [INFO DRT-0199]   Number of violations = 4766.
    [INFO DRT-0199]   Number of violations = 3819.
    [INFO DRT-0199]   Number of violations = 184.
    [INFO DRT-0199]   Number of violations = 45.
    [INFO DRT-0199]   Number of violations = 29.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 727064 um.
    Total number of vias = 1083667.

The flow's ``check_antennas``, which follows detailed routing, then ran on
one thread for 30 minutes without a result. It was spending that time on
``scan_en``, a single net of 15,868 pins. In lane_rx the repair at global
routing buffered the same net (18 pins on its port net in r06), but the top
skips that repair since r07, and the repairs before it see ``scan_en`` held
at 0. The routed database was written from the running session through the
debugger (``ord::OpenRoad::writeDb``, 111,280 instances, every net routed),
the session was stopped, and the flow went on from that database with fill,
the final report and GDS. ASAP7 has no antenna rules, and signoff judges
antennas itself.

Fill, the final report, GDS and the constraint checks on 6_final then ran
without error::

    check_constraints: func mode, 24 macros, 0 failures
    check_constraints: shift mode, 24 macros, 0 failures

Own checks on the routed top
----------------------------

``own_checks.py callisto_mlg`` (routed top with the routed partitions, one
mode and corner a session), the reset simulation of the routed netlists and
the shift simulation (``make scan-shift SHIFT_STAGE=6_final``)::

    FAIL  flat_timing      callisto_mlg: setup WNS -140.1 ps (func slow), hold WNS -70.1 ps (func fast),
                           TNS -5342.1 / -13960.9 ps, across partitions -140.1 / +3.6 ps
    FAIL  clock_insertion  callisto_mlg: core_clk 646.1 / 613.0 ps, ctl_clk 415.9 ps, rx_clk 240.4 / 30.3 ps
    PASS  gray_bus         callisto_mlg: 40 buses, worst spread 46.0 ps, worst launch to synchronizer 146.9 ps
    PASS  slvt_share       callisto_mlg: 10,018 of 99,360 cells are SLVT (10.1%); with the four partitions 9.6%
    PASS  utilization      callisto_mlg: 41.7% of the free core
    PASS  channels         callisto_mlg: 10.2 10.6 10.2 um (at most 12)
    RESET SIM PASS         (lanes enabled, and lanes gated from power-up)
    SCAN SHIFT PASS: 11 chains, 8386 cycles

The worst hold paths run from ctl_clk registers (``u_axi_regs``) into core_clk
status and deskew control. At the fast corner alone ctl_clk reaches them at
191.5 ps and core_clk at 402.5 ps. The tree step's repair, with both corners
loaded, priced the path up to the divider with slow delays and saw no miss.
In shift mode 88 SI pins miss hold by up to 26.4 ps, below the 10 ps margin
that the SI repair used on placement parasitics. The setup miss across the
hierarchy is ``core_rst_n``, which has 700 ps (``set_max_delay``) from the west
pin to the first reset-synchronizer stage and needs 840 ps to reach
``u_lane3``.

Sign-off
--------

``signoff run signoff/callisto_mlg.toml -j 10 --record`` on r08's GDS, in the
order the checks finished::

    PASS  lock, placement, design, grid, bench, equiv, coverage, macros,
          parasitics, corners, lvs, power, ir, exceptions, constrained,
          sdc, gatesim, routing
    FAIL  clocks       pending/*: nothing fails under the pending row callisto_mlg:clocks
    OPEN  size         cells: 82989 cells (at most 51000), buffers and ties aside
    FAIL  structure    8 constant outputs and 17 unread inputs not listed under [[allow]]
    FAIL  crossings    66 crossings with no [[crossing]] entry
    FAIL  electrical   slew/func/SS: 15887 pins over; worst
                       u_status_core.g_bip[6].count[6]$_SDFFE_PP0P_/SE 1197 ns (at most 0.32)
    OPEN  slack        setup/func/SS: -0.071182 ns, 340 of 32987 endpoints miss
                       hold/func/TT: -0.034882 ns, 95 endpoints
                       hold/func/FF: -0.070065 ns, 705 endpoints
                       hold/shift/TT: -0.015157 ns, 32 endpoints
                       hold/shift/FF: -0.030087 ns, 286 endpoints

The run was stopped after 39 minutes, before mutants, rtl, drc, levels and
record had finished, so it gave no verdict and wrote no figures to
runs/signoff.csv. The top's mutants run in CI (28 of 30 and 16 of 20 on the
frozen RTL). Its rtl, drc and levels checks have not run on this GDS.

The clocks check found nothing to fail but its pending row, which is now
removed: signoff's clock items pass on the routed top, while the project's own
insertion and skew targets (clock_insertion) do not. The structure and
crossing failures were missing entries in the top's
configuration. The AXI bits that no register uses are now listed under
[[allow]] with their reasons, and the top's reset synchronizers and the
resets and settings into the partitions under [[crossing]]. A run of those
two checks alone then passed::

    PASS  structure    7 of 7 items passed
    PASS  crossings    6 of 6 items passed
          note: listed with a reason, and not verified: other/core_rst_n, other/u_axi_regs.cfg_spacing

The slew failure is ``scan_en``, one unbuffered net of 15,868 pins.

Whole run
~~~~~~~~~

The whole run was then repeated on the same GDS, copied to the variant
``r08`` (``signoff run signoff/callisto_mlg.toml -D variant=r08 -j 7
--record``), with the configuration entries above. It ran to its verdict in
4,380 s, the rtl check being the last to end::

    PASS  lock, placement, grid, design, structure, equiv, crossings, bench,
          corners, power, lvs, macros, ir, exceptions, clocks, constrained,
          sdc, routing, gatesim, drc, mutants, rtl, levels, goals
    OPEN  size         cells: 82989 cells (at most 51000), buffers and ties aside
    OPEN  electrical   slew/func/SS: 15887 pins over; worst
                       u_status_core.g_bip[6].count[6]$_SDFFE_PP0P_/SE 1197 ns (at most 0.32)
    OPEN  slack        setup/func/SS -0.071182 ns (340 endpoints), hold/func/FF
                       -0.070065 ns (705), hold/func/TT -0.034882 ns (95),
                       hold/shift/FF -0.030087 ns (286), hold/shift/TT -0.015157 ns (32)
          drc          note: the deck ran on 145 of the die's 722 windows
          mutants      note: survivors 9, 23, 92, 93, 98 and 99
    SIGNOFF OPEN callisto_mlg (not signed off): 26 passed; open: size, slack, electrical

Its figures went to runs/signoff.csv, where r09's have since replaced them:
setup_slack_ns -0.071182, hold_slack_ns -0.070065, power_mw 166.491,
wire_length_um 727064, cell_area_um2 14012.1.

The top's hand-off views were then written from 6_final
(``make callisto_mlg-handoff``): GDS, LEF, Liberty for each corner in a session
of its own, netlist, SPEF, both SDCs and the order of its 1,143 pins.

Next
----

- Buffer ``scan_en`` as a tree before global routing, with its case analysis
  lifted for that repair. That also takes the flow's antenna check off its
  one long net.
- Balance ctl_clk against core_clk at the fast corner, where its five root
  buffers scale differently from the core_clk trunk, and repair hold with one
  corner loaded a session, as signoff times. The ECO stage
  (``make callisto_mlg-eco``) is the place for the remaining hold and setup
  misses, at about the run time of a detailed route.
- ``core_rst_n`` needs repeaters along the trunk band to reach ``u_lane3``
  within its 700 ps.
- core_clk grew from 580.5 ps on placement parasitics to 646.1 ps routed.
  The trunk's planned double-width rule on M6 and M7 has still not been
  applied.
