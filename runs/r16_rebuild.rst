r16: both levels rebuilt, and the ECO's local route made safe from DRT-1231
==========================================================================

The build folder was empty, since the machine had been replaced after r15,
so r16 took both levels from the RTL through the flow of commit a4e4fb1 in
the order of ``make implement``, at each level's fixed thread count. The RTL
is that of r14 (1afb35c).

lane_rx
-------

lane_rx came out as in r11 and r13. Its routed netlist has the same SHA-1
(fa0a47b5), and detailed routing ended with 0 violations after 85 minutes of
the route step at 4 threads. ``signoff run signoff/lane_rx.toml`` ran whole on
it in 35 minutes at 4 threads, beside the top's placement and the trials
below::

    SIGNOFF PASS lane_rx: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its record check passed, with its 16 figures within 2% of runs/signoff.csv
(setup +0.169 ns, hold +0.018 ns, 106,397 um of wire).

callisto_mlg
------------

The top repeated r14 exactly as far as it went. Synthesis gave the same
database (SHA-1 b7b52adc), and placement the same figures::

    core_clk   max   slow  WNS      4.8 ps  TNS        0.0 ps  failing 0 of 32263
    core_clk   min   fast  WNS    -22.5 ps  TNS    -1986.1 ps  failing 207 of 32257

The tree step and the global routes gave r14's figures too::

    [INFO FLW-0834] clock_tree: 8 taps, 20 clock gates (18 through a feed buffer), 4 partition pins, 7467 leaf sinks, 29 nets for the tree builder
    [INFO FLW-0844] post_cts: scan_en port net from 15457 to 16 loads, test_mode port net 1 loads
    [INFO RSZ-0032] Inserted 3887 hold buffers.
    [INFO GRT-0018] Total wirelength: 904232 um
    [INFO FLW-0846] post_grt: before repair, setup -64.3 ps, hold -13.1 ps
    [INFO FLW-0847] post_grt: after repair, setup 4.6 ps, hold 10.0 ps

The tree step took 47 minutes and the global routes 34, on a machine shared
with the trials below. Detailed routing had just started from the global
routes when this record was written, so r16 gives no routed figure for the
top, and r14's stand. Since every stage so far repeated r14, the routed top
is expected to be r14's again.

DRT-1231 in the ECO's local route
---------------------------------

The ECO's local route had stopped on a pin that no change touched, on
lane_rx in r14's trials, and on the top in a trial on r14 and in r15. The
pins were short upper-layer strips of scan flops (SE and SI of SDFHx1, on
M2). As the router's source reads, it takes a stored wire that ends, or a
via that lands, on one of its net's own pin shapes as a connection to that
pin, and a clip that holds such a point must also hold one of the pin's
access points, or the router stops with DRT-1231. The router's own wires
connect only at access points, so a route from guides never meets this,
while a route over stored wires can.

The lane_rx pin of r14's trial shows it. The SI strip of
``g_lane[3].u_marker_lock.distance[1]`` runs from x 44.909 to 45.032 um, a
global routing cell edge lies at x 45.030 um, and the stored M2 wire of its
net has a path point at 45.030 um on the strip. The pin's preferred access
point is at 44.937 um, in the cell to the west. A clip whose west edge is at
45.030 um holds the wire's point and none of the pin's access points.

The stage now finds such nets before the local route and routes them again
with the change: a wire end or via on an upper-layer pin shape of its own
net, in a global routing cell (or on a cell edge) that the pin's preferred
access point does not share. Only the preferred point can be read from the
database, so some of these nets landed on another access point and are
rerouted without need. On the routed lane_rx the rule selects 1,112 nets,
the net of the pin above among them, and 1,102 of them in the trial below,
where the others were rerouted anyway.

The trials ran on the routed lane_rx at 3 threads, with the hold margin
raised to 21 ps to force 244 hold buffers (487 nets rerouted), as in r14's
second trial. The first ran the stage of commit a4e4fb1, the second the
stage with the rule (64fbe66), and the third the stage of a4e4fb1 sent
straight to its whole reroute::

    stage of commit a4e4fb1 (no rule)
    [INFO FLW-0894] eco: 487 nets rerouted
    [INFO DRT-0199]   Number of violations = 331.
    [INFO DRT-0199]   Number of violations = 100.
    [ERROR DRT-1231] Pin g_lane\[3\].u_marker_lock.distance\[1\]$_SDFFCE_PP1P_/SI does not have access point

    with the rule
    [INFO FLW-0894] eco: 1102 nets landing on a pin across a routing cell edge from its preferred access point, also rerouted
    [INFO FLW-0894] eco: 1589 nets rerouted
    [INFO DRT-0199]   Number of violations = 2764.
    [INFO DRT-0199]   Number of violations = 799.
    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0896] eco: local route, 1589 nets rerouted, 0 routing violations

Without the rule the route stopped on the same pin as in r14, which shows
that the failure repeats on the same database. With it the route ended
clean, with setup +170.4 ps and hold +18.8 ps after extraction. The extra
nets cost violations in the first pass, 2,764 against 331, and the clean
route took 77 minutes, pin access 13 and the first pass 21 of them, on a
machine loaded with the top's placement, the partition's sign-off and the
other trials.

=====================================  ==================  ==================  ==================
lane_rx ECO, 244 hold buffers          no rule             with the rule       whole reroute
=====================================  ==================  ==================  ==================
Nets rerouted                          487                 1,589               29,605
Violations after the first pass        331                 2,764               7,019
End of the route                       DRT-1231, pass 3    0 after 6 passes    0 after 24 passes
Wall time of the route                 stopped at 53 min   77 min              98 min
Wire length                            -                   106,515 um          106,580 um
Setup, hold after (OpenROAD)           -                   +170.4, +18.8 ps    +164.6, +18.8 ps
=====================================  ==================  ==================  ==================

The whole reroute, the stage's fallback, is seen here to finish for the
first time. The stage without the rule then took the stopped pin's net off
and routed again, as it is written to. Its second local route ended with
100 violations after 10 passes (226, 188, 107, then 100 in each), which sent
it to the whole reroute, so a retry after DRT-1231 is no cure here.
The committed rule also takes a pin that has no preferred access point as
at risk. No upper-layer pin of the routed lane_rx lacks one, so the trial
stands for the committed script.

The rule has not yet run on the routed top, so the number of nets it adds
there and its effect on the first pass are not known. It reads every wire
of the die in Tcl, 12 seconds on lane_rx.

Not run on r16
--------------

- The top's detailed routing, which had started from the global routes when
  this record was written, its finish and GDS steps, and the timing ECO on
  it, with the rule.
- ``signoff run`` on the top, whole and with ``--release``, the own checks,
  the hand-off views and the workload on the routed netlists.
