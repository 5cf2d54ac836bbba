r20: make signoff in one piece, with the ECO's 10 ps setup margin
=================================================================

``make signoff`` ran in one piece on a clean tree at commit 04cf5d0, with
the build folder of r19 kept. That commit writes the timing views to a
folder of their own and replaces a view only where its content differs,
so the lane_rx views, written again from the same routed database, kept
their dates (all four read "unchanged"). Before it, a view written again
took a new date, later than the top's synthesis, and the flow, which goes
by dates, would have built the top again from synthesis. The flow's steps of ``make implement``
found every stage up to date by the dates of their files, and ran only
the constraint checks, the placement report, the pictures and the GDS
merges again. The timing ECO then ran with ECO_SETUP_MARGIN raised from 3
to 10 ps, and the slack row had been taken out of signoff/pending, since
the run was expected to close it.

Timing ECO
----------

::

    [INFO FLW-0892] eco before: setup wns -24.6 ps
    [INFO FLW-0892] eco before: hold wns -1.9 ps
    [INFO FLW-0885] eco: 1 buffers for slew that repair_design left
    repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap -max_iterations 1000 -max_utilization 80 -verbose
    [INFO RSZ-0040] Inserted 3 buffers.
    [INFO RSZ-0051] Resized 25 instances: 5 up, 0 up match, 0 down, 20 VT
    [INFO FLW-0892] eco repaired: setup wns 10.0 ps
    [INFO FLW-0892] eco repaired: hold wns 5.2 ps
    [INFO FLW-0893] eco: 51 cells added
    [INFO FLW-0893] eco: 37 cells resized
    [INFO FLW-0894] eco: 6467 nets rerouted
    [INFO FLW-0896] eco: local route, 6467 nets rerouted, 0 routing violations
    [INFO FLW-0892] eco after: setup wns -0.0 ps
    [INFO FLW-0892] eco after: setup failing endpoints 1
    [INFO FLW-0892] eco after: hold wns 3.5 ps
    [INFO FLW-0888] eco: 100 changed nets, wire 172.1 fF as estimated in repair, 146.8 fF extracted
    Total wire length = 727370 um.

The setup repair resized 25 cells (r19: 16) to reach the 10 ps margin on
its estimates. The local route took five passes (12,782, 5,113, 201, 1 and
0 violations): 348 s to set up and some 46 minutes of passes, at 8 threads
and up to 37 GB.

Sign-off
--------

lane_rx's whole run gave SIGNOFF PASS (28 passed), as in r19.

The top's whole run failed slack on one endpoint, by 11 fs::

    FAIL  slack        35 of 36 items passed, 268 s
        fail setup/func/SS: -1.1e-05 ns (at least 0), u_deskew.u_control.member_q[8][12]$_SDFFCE_PN0P_/QN to u_deskew.u_control.unread_q[4][12]$_DFFE_PP_/D; 1 of 32165 endpoints miss, by 1.1e-05 ns in all

The endpoint is r19's (there from ``map_q[3][9]``). The repair had it at
+10 ps or more on its estimates, so the route and extraction took the
whole margin there; OpenROAD, reading the ECO's extraction after the
route, gave the same -0.0 ps. The run was stopped at 930 s, once the
cause was clear, to make room for the next. By then lock, placement, size,
grid, structure, design, crossings, equiv, bench, parasitics, electrical,
corners, coverage, lvs, power, macros, exceptions, constrained, clocks and
sdc had passed; drc, ir, routing, gatesim, rtl, mutants, levels, goals
and record had not reported. No own check and no release run was made on
r20.

What it changed
---------------

Since OpenROAD's reading after the route equals signoff's, what is left
short there can be closed in the same session on the routed wires. The
ECO now swaps cells on the worst setup path to the next faster threshold
of the same cell, whose outline and pin shapes are the same, so that no
cell and no wire moves (flow/scripts/vt_swap.tcl, commit 1c31689). A
trial on r20's ECO database swapped three cells (an AND5x1 from R to L,
two AND5x2 from L to SL) and read +5.6 ps of setup, with hold unchanged at
+3.5 ps and no slew or capacitance violation. r21 runs it.
