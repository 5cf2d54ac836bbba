r06: lane_rx rerouted, signed off
=================================

r06 took the fixes of r05 into lane_rx: the crossing entries and the
functional scan budgets in signoff/lane_rx.toml, the scan port buffers and
the placement repair after stitching in scan_stitch.tcl, and the extended
workload run of the bench. lane_rx was placed again from detailed placement,
routed to GDS (``make lane_rx-place lane_rx-route``), its views written from
the routed database (``make VIEW_SOURCE=6_final lane_rx-views``), and
``signoff run signoff/lane_rx.toml --record`` run whole. The RTL is the
frozen commit d4e9e9e. runs/signoff.csv holds the figures of this run.

.. image:: figures/lane_rx_routed_r06.png
   :width: 420

Flow
----

::

    [INFO FLW-0874] scan_stitch: 4 scan port buffers added
    [INFO FLW-0872] scan_stitch: chain 0 on rx_clk, 4656 flops, 7886 um, ...
    [INFO FLW-0872] scan_stitch: chain 1 on core_clk, 517 flops, 2678 um, ...
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 4507 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4803 hold buffers.

The repair after stitching found nothing to do in lane_rx, whose chains are
short and dense. Global routing again had no overflow, and detailed routing
ended with no violation.

Sign-off
--------

::

    PASS  crossings    10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  sdc          23 of 23 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS lane_rx: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

==========================  ================  ================
Figure                      r05               r06
==========================  ================  ================
Setup slack, func, SS       +0.157 ns         +0.169 ns
Hold slack, func, FF        +0.014 ns         +0.018 ns
Setup slack, shift, SS      +0.209 ns         +0.211 ns
Clock latency, skew         -                 0.209 ns, 0.025 ns
Placed cells (no fill)      30,136            30,130
Utilization                 66.7%             66.7%
Wire length                 106,586 um        106,397 um
Router and DRC violations   0 and 0           0 and 0
Power (workload, SS)        6.39 mW           6.29 mW
Static IR drop              0.13%             0.12% (0.86 mV)
Mutants caught              18 of 30          26 of 30
Control mutants caught      12 of 20          17 of 20
Failed checks               5                 none
==========================  ================  ================

Line and branch coverage of the partition, through the workload run alone,
is 96.6% and 96.1%.

What was not checked
--------------------

- The four mutants that survive (numbers 7, 12, 19 and 21 of the draw) change
  only how soon a lane's FIFO or flush logic acts while the top keeps the
  FIFO nearly empty. No test at the top's ports can see them. The FIFO's
  full flag is reached only by a partition bench that holds lane_credit low,
  and there is none.
- The views were rewritten after this run and the top of r07 was built on
  those of r05, which differ only by the scan port buffers and the repair
  after stitching.
