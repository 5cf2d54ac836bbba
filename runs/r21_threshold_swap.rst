r21: make signoff in one piece, with the threshold swap after the ECO's route
=============================================================================

``make signoff`` ran in one piece again, on a clean tree at commit 1c31689,
with the build folder of r19 and r20 kept. As in r20 the steps of ``make
implement`` found every flow stage up to date, the lane_rx views were
written again unchanged, and the constraint checks, pictures and GDS merges
ran again (11 minutes). The timing ECO then ran from the base routed top
with the threshold swap of flow/scripts/vt_swap.tcl after its local route.
The pending list was empty.

Timing ECO
----------

Up to the local route the ECO repeated r20 exactly: the same repairs (51
cells added, 37 resized), the same 6,467 nets rerouted, the same five
passes (12,782, 5,113, 201, 1 and 0 violations) and the same 727,370 um of
wire, and OpenROAD read the same setup after the route. The swap then took
three cells::

    [INFO FLW-0892] eco after: setup wns -0.0 ps
    [INFO FLW-0892] eco after: setup failing endpoints 1
    [INFO FLW-0892] eco after: hold wns 3.5 ps
    [INFO FLW-0882] vt_swap: _154818_ AND5x1_ASAP7_75t_R to AND5x1_ASAP7_75t_L, 92.0 ps on the path, its endpoint u_deskew.u_control.unread_q[4][12]$_DFFE_PP_/D from -0.0 to 1.8 ps
    [INFO FLW-0882] vt_swap: _153860_ AND5x2_ASAP7_75t_L to AND5x2_ASAP7_75t_SL, 64.9 ps on the path, its endpoint u_deskew.u_control.unread_q[4][13]$_DFFE_PP_/D from 1.4 to 8.4 ps
    [INFO FLW-0882] vt_swap: _154192_ AND5x2_ASAP7_75t_L to AND5x2_ASAP7_75t_SL, 83.6 ps on the path, its endpoint u_deskew.u_control.unread_q[4][12]$_DFFE_PP_/D from 1.8 to 10.9 ps
    [INFO FLW-0883] vt_swap: 3 cells swapped, 0 backed out, setup wns 5.6 ps (target 5.0 ps), hold wns 3.5 ps
    [INFO FLW-0892] eco after threshold swap: setup wns 5.6 ps
    [INFO FLW-0892] eco after threshold swap: hold wns 3.5 ps

The three cells lie on the paths into the deskew control's
``unread_q[4][12]`` and ``unread_q[4][13]``. Each pair of thresholds had the same outline and pin shapes in the LEF, so no
cell moved and no wire was routed again. The swap took the same three cells
as the trial on r20's database. The ECO took 66 minutes at 8 threads, 52 of
them in the local route (up to 37 GB), and the stock report and GDS 5 more.
The routed netlist's SHA-1 is d2dc1c24; lane_rx's is fa0a47b5, as since
r11.

Sign-off
--------

lane_rx's whole run gave SIGNOFF PASS again (28 passed). The top's whole
run, at 7 threads in 55 minutes, passed slack and failed lvs, routing and
drc::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 57 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  structure    7 of 7 items passed, 116 s
    PASS  bench        19 of 19 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 183 s
    PASS  crossings    6 of 6 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 303 s
    PASS  electrical   13 of 13 items passed, 680 s
    PASS  parasitics   3 of 3 items passed, 680 s
    PASS  slack        36 of 36 items passed, 684 s
    PASS  corners      11 of 11 items passed, 684 s
    PASS  power        7 of 7 items passed, 898 s
    PASS  macros       11 of 11 items passed, 908 s
    FAIL  lvs          6 of 7 items passed, 916 s
    PASS  ir           2 of 2 items passed, 1656 s
    PASS  gatesim      24 of 24 items passed, 1726 s
    PASS  exceptions   3 of 3 items passed, 1968 s
    PASS  constrained  19 of 19 items passed, 1968 s
    PASS  clocks       16 of 16 items passed, 1968 s
    PASS  sdc          26 of 26 items passed, 1969 s
    FAIL  routing      5 of 23 items passed, 2822 s
    PASS  rtl          6 of 6 items passed, 2897 s
    FAIL  drc          2 of 9 items passed, 3276 s
    PASS  mutants      2 of 2 items passed, 3299 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_deskew_gblocks_per_s=1.5606 bench_inphase_gblocks_per_s=1.5609 synth_cells=91709 die_area_um2=69192 core_area_um2=67894 cell_area_um2=14282 wire_length_um=7.2737e+05 power_mw=165.31 period_ns=1 setup_slack_ns=0.005594 hold_slack_ns=0.00351 timed_endpoints=65759 exceptions=10 excepted_endpoints=248 max_delays_ns=0.7
    SIGNOFF FAIL callisto_mlg (not signed off): 27 passed; failed: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, faults

The failing items, in short::

    lvs      gds/wires: 32 wires, vias or pins of the database are missing from the GDS (all on M2)
    routing  Corner_Spacing on M2 to M6 (1,061, 7,382, 1,721, 130 and 2), end-of-line and spacing rules on M2 to M4 (32)
    drc      V1.M2.EN.2 (38,235), M3.S.6 (3,099), M2.S.6 (545), V1.S.3 (16), M4.S.2 (2), M2.S.2 (1), and gds/wires as in lvs

Setup passes at +5.594 ps at SS and hold at +3.510 ps at FF. The three
failures are laid to the one change from r20's database besides the three
cells' masters: the ECO stage of commit 1c31689 wrote the database again
after the threshold swap, in the session that had extracted its
parasitics. r20's database, written before the extraction, passed lvs (its
run was stopped before routing and drc reported), and r19's passed all
three. OpenROAD's extract_parasitics rewrites the wires of the
database that it runs on. Read from r19's ECO database (which passed lvs
and routing), a DEF written before the extraction is 130 MB and one written
after it 70 MB, differing in some 2.75 million lines. The stock report then
wrote r21's 6_final.odb and DEF from that database, and the GDS from the
DEF: the GDS lacks 32 wires and vias that the database holds (lvs), the
rewritten wires break the router's rules at 10,326 places (routing), and
the drawn layout the deck's via enclosure and corner spacing (drc). The
timing figures were read from that same database and are not carried
forward; r22 takes them again.

Commit 071fae2 writes the swaps to a file and applies them in a session of
their own to the 6_1_fill.odb that the ECO writes before its extraction
(flow/scripts/eco_swap.tcl). Applied to r19's ECO database with r21's three
swaps, it changed only those three cells' masters in the DEF. It stops on a
pair that differs in outline or pins and on a missing swap file, and was
seen to stop on both.

The top's release run and the own checks were stopped or not started once
the lvs failure was known, and the gate workload was not run on r21.
``make handoff TOP_VARIANT=eco GRAY_RUN=r21`` had run beside the whole run:
the pin orders came out equal to the committed ones, and the Gray-bus
report's figures equal r19's (doc/gray_bus_report.txt, now naming r21).
r21's hand-off GDS is the faulty one and is not for use.

The layout picture of r21's ECO database is
runs/figures/callisto_mlg_routed_r21.png (save_image.tcl, reduced to 1,120
pixels wide with ImageMagick). At that scale it does not differ from r19's;
the fault lies in the wires' shapes, which it does not show.
