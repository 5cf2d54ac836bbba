r17: detailed route of r16 and the timing ECO on it
===================================================

r17 took r16's global routes of the top (flow of commit de76e50) through
detailed routing, fill and GDS, then ran ``make callisto_mlg-eco`` on the
routed database, the first run of the ECO stage with its rule for stored
wires that land across a routing cell edge. Both ran at 8 threads.

Detailed route
--------------

The route repeated r14 pass by pass, and the ECO's figures before any change
equal r15's on r14, so the routed top is taken to be r14's layout::

    [INFO DRT-0199]   Number of violations = 34012.
    [INFO DRT-0199]   Number of violations = 4709.
    [INFO DRT-0199]   Number of violations = 3321.
    [INFO DRT-0199]   Number of violations = 120.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 727162 um.
    [INFO ANT-0002] Found 0 net violations.

The route took 116 minutes (6,964 s) at a peak of 34.6 GB. The constraint
checks on 6_final found no failure in either mode. r14's record and run
table give 730,604 um, which is the router's figure after its first pass;
after the last pass it is 727,162 um.

Timing ECO
----------

The repairs were those of r15, on the same database: the clock gate of
stream unit 0 replaced by an ICGx2 with 10 of its 49 inner buffers made
BUFx12f (620.9 ps to 577.5 ps at SS), 3 slew buffers, setup repaired to
+3.4 ps with 18 cells resized and 1 buffer, and 27 hold buffers; in all 54
cells added and 29 resized. The new rule for stored wires then took 6,241
more nets off, so that 6,434 nets were rerouted::

    [INFO FLW-0894] eco: 6241 nets landing on a pin across a routing cell edge from its preferred access point, also rerouted
    [INFO FLW-0894] eco: 6434 nets rerouted
    [INFO FLW-0896] eco: local route 1, 0 routing violations

The local route did not stop on DRT-1231, as r15 and r14's trial had. It
reached 0 violations in four passes (12,654, 4,843, 186, 0) in about 85
minutes with pin access, at a peak of 38.7 GB. The whole stage with its
report and GDS steps took 105 minutes.

==========================================  ==================  ==================
Routed top, OpenROAD on extracted wires     before ECO (r14)    after ECO (r17)
==========================================  ==================  ==================
Setup, worst (SS)                           -24.6 ps, 35        -126.4 ps, 303
Setup, total                                -280.3 ps           -15,418.3 ps
Hold, worst                                 -1.9 ps, 7          -0.8 ps, 1
core_clk, stream unit 0 registers (SS)      620.9 ps            577.5 ps (repair)
Routing violations                          0                   0
==========================================  ==================  ==================

Why setup got worse
-------------------

The worst path after the ECO, read in a timing session of its own on the
ECO's database and extraction, runs from ``u_axi_regs.cfg_octet_40g[0]``
(ctl_clk) into ``u_deskew.u_control.read_pointer_q[3][16]`` (core_clk)
through nine of the ECO's hold buffers (``hold24005`` to ``hold24021``,
BUFx2), which add about 370 ps; the four in the first chain drive 5.6 to
6.6 fF each at 54 to 64 ps. The other failing endpoints are of the same
kind, ctl_clk register outputs into deskew control.

The hold repair gave those paths their buffers against the ctl_clk hold
allowance (hold -41.6 ps at its start, where -1.9 ps was read without the
allowance) and checked setup with a 3 ps margin. It did so with no
parasitics on the nets it had just made (OpenROAD: "no estimated
parasitics. Using wire load models", and the platform has none), so it saw
each buffer with no wire. Once routed, the same chains lose 130 ps.

The fix for the next run is in the stage, not the design: estimate the
parasitics of the nets that the repairs create before each repair reads
them, and take the setup margin of the hold repair from the setup slack of
those paths on routed wires. It has not been written or tried.

Sign-off of the ECO database
----------------------------

``signoff run signoff/callisto_mlg.toml -D variant=eco --record`` ran whole
on the ECO's database in 56 minutes at 10 threads, the top's first whole run
in one piece with ``levels`` passing::

    OPEN  electrical   11 of 13 items passed, 525 s
            fail slew/func/SS: 1 pins over; worst _089784_/Y 0.3648 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed, 536 s
            fail setup/func/SS: -0.12222 ns (at least 0), u_axi_regs.cfg_octet_40g[0]$_SDFFE_PN0P_/QN to u_deskew.u_control.read_pointer_q[3][16]$_DFFE_PP_/D; 297 of 32165 endpoints miss, by 14.17 ns in all
            fail hold/func/FF: -0.000786 ns (at least 0), u_stream_output.g_unit[0].u_unit.descramble_state_q[57]$_SDFF_PP0_/QN to u_stream_output.g_unit[0].u_unit.descramble_state_q[50]$_SDFF_PP0_/SI; 1 of 32097 endpoints miss
    PASS  drc          3 of 3 items passed, 3328 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN callisto_mlg (not signed off): 27 passed; open: slack, electrical

lvs, ir (1.48%), gatesim, rtl, routing, mutants and every other check
passed. The slew misses went from 65 pins of one net (r14) to one pin
(0.365 ns). Its figures are in runs/signoff.csv.

Other results
-------------

- ``signoff run signoff/lane_rx.toml --release`` on commit de76e50 (lane_rx
  of r16): SIGNOFF PASS lane_rx, 28 passed, with the release bars.
- The own checks, the hand-off and the gate workload were not run on the
  ECO database, since setup fails on it.

Not run on r17
--------------

The own checks, ``make handoff``, ``make gate-workload`` and the top's
``--release`` run.
