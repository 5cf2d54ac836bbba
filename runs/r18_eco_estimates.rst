r18: both levels rebuilt again, and the timing ECO's estimates for the nets it changes
=====================================================================================

The build folder was empty again, so r18 took both levels from the RTL
through the flow of commit f5742fa in the order of ``make implement``, at
each level's fixed thread count, while the ECO stage was changed as r17's
diagnosis called for and tried on lane_rx.

Rebuild
-------

lane_rx came out as in r11, r13 and r16: the routed netlist has the same
SHA-1 (fa0a47b5) and detailed routing ended at 106,397 um with 0 violations.
The route step took 43 minutes at 4 threads on an otherwise idle machine.

The top repeated r14 and r16 as far as it had gone when this record was
written: synthesis gave the same database (SHA-1 b7b52adc) and placement
the same figures::

    core_clk   max   slow  WNS      4.8 ps  TNS        0.0 ps  failing 0 of 32263
    core_clk   min   fast  WNS    -22.5 ps  TNS    -1986.1 ps  failing 207 of 32257

The tree step then gave r14's figures too::

    [INFO FLW-0834] clock_tree: 8 taps, 20 clock gates (18 through a feed buffer), 4 partition pins, 7467 leaf sinks, 29 nets for the tree builder
    [INFO FLW-0844] post_cts: scan_en port net from 15457 to 16 loads, test_mode port net 1 loads
    [INFO RSZ-0032] Inserted 3887 hold buffers.

Global and detailed routing were still to come when this record was written.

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

Not run in r18
--------------

- The ECO stage with these changes on the top. It needs the top's routed
  database, whose rebuild had not reached detailed routing when this record
  was written.
- signoff on either level, the own checks, the hand-off and the gate
  workload.
