r13: both levels rebuilt from the committed files
=================================================

The build folder was empty, so r13 took both levels from the RTL through the
flow in the order of ``make implement``, at each level's fixed thread count:
lane_rx to GDS and its final views first, then the top on them. The RTL is
that of r12 (6d6919d). The flow is that of commit ab08a12, whose only change
before detailed routing is the setup margin of the repair on the top's
global routes (15 ps, where r12 repaired only while setup was negative).

lane_rx
-------

lane_rx came out as in r06 and r11: its routed netlist has the same SHA-1
(fa0a47b5), and ``signoff run --record`` left runs/signoff.csv unchanged.
Both sign-off runs were made on it, after the bench changes of ff1e6d3::

    signoff run signoff/lane_rx.toml --record
    SIGNOFF PASS lane_rx: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff run signoff/lane_rx.toml --release
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lane_rx: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The partition's bench now runs the workload with ``+overflow``, and its
mutants came out at 26 of 30 (18 of 20 in control logic, lane_rx 93 caught).
The whole run took 38 minutes at 4 cores, drc the longest at 36.

Timing ECO on lane_rx
---------------------

The ECO stage was tried on the routed partition, whose own figures pass, so
each trial forced repairs through a larger hold margin. ::

    hold margin 12 ps   eco: 0 cells added ... no cell changed, so the routed wires stand
    hold margin 18.3 ps [INFO RSZ-0032] Inserted 4 hold buffers.
                        eco: 494 nets near the change routed again
                        [INFO DRT-0199]   Number of violations = 901.
                        [INFO DRT-0199]   Number of violations = 104.
                        [ERROR DRT-1231] Pin g_lane\[0\].u_fifo.entries\[0\]\[52\]$_DFFE_PP_/SE does not have access point
    hold margin 25 ps   1,577 endpoints under the margin, stopped at the buffer cap; 27,685 nets near the change

The second trial routed again only the nets within 2 um of the four new
buffers. The router still worked over the whole die in each pass: pin access
took 8.6 minutes and the first pass about 15, as in the base route, and the
third pass stopped on a pin that no new wire touched. A local reroute is
therefore no faster here, and it can fail. The stage keeps the whole reroute
for a round that changes any cell and keeps the wires of a round that
changes none, which the first trial and a last run at the committed margins
confirmed (no cell changed, setup +166.9 ps and hold +17.7 ps before and
after). The third trial was stopped, and none of the trials' databases is
used.

callisto_mlg
------------

Up to the global routes the top repeated r12 exactly, which shows that the
flow is repeatable from the committed files at 8 threads::

    placement          core_clk WNS -8.2 ps on ideal clocks, as r12
    [INFO FLW-0834] clock_tree: 8 taps, 20 clock gates (18 through a feed buffer), 4 partition pins, 7467 leaf sinks, 29 nets for the tree builder
    [INFO FLW-0844] post_cts: scan_en port net from 15441 to 1 loads, test_mode port net 1 loads
    [INFO GRT-0018] Total wirelength: 884033 um
    [INFO FLW-0846] post_grt: before repair, setup -77.9 ps, hold -13.3 ps

The tree step took 53 minutes, 51 of them in post_cts.tcl's repairs (setup
12.7 minutes, hold 24), on a machine shared with the partition's sign-off.

The repair on the global routes then worked to the new margin::

    [INFO RSZ-0032] Inserted 301 hold buffers.      (functional endpoints, 20 ps margin)
    [INFO RSZ-0032] Inserted 429 hold buffers.      (scan inputs, 10 ps margin)
    [INFO RSZ-0094] Found 401 endpoints with setup violations.   (under the 15 ps margin)
    [INFO RSZ-0040] Inserted 46 buffers.
    [INFO RSZ-0051] Resized 78 instances: 16 up, 0 up match, 0 down, 62 VT
    [INFO FLW-0847] post_grt: after repair, setup 10.2 ps, hold 10.0 ps

=============================================  ==============  ==============
Global routes, after repair (flow's figures)   r12             r13
=============================================  ==============  ==============
Setup, worst                                   -4.8 ps         +10.2 ps
Hold, worst (with the flow's margins)          +10.0 ps        +10.0 ps
=============================================  ==============  ==============

The global-route step took 45 minutes. r12 fell by 7.1 ps from here to the
routed database, so r13 is expected to route with setup about +3 ps.

Detailed routing started from there and had not finished when this record
was written, so r13 gives no routed figures for the top, and r12's stand.
Its first pass ended with 33,200 violations after 46.7 minutes (31.5 GB at
8 threads), while the partition's sign-off and CI shared the machine.

Not run on r13
--------------

- The top's detailed routing to the end, its finish and GDS steps, and the
  timing ECO on the routed top.
- ``signoff run`` on the top, whole and with ``--release``, the own checks,
  the hand-off views and the workload on the routed netlists.
