r05: lane_rx to GDS and its first whole sign-off run
====================================================

r05 took lane_rx from synthesis to GDS with the chains stitched after
detailed placement (``make lane_rx-place lane_rx-route``), wrote its views
from the routed database one corner a session, and ran
``signoff run signoff/lane_rx.toml`` whole. The RTL is that of commit
"Stream queue index arithmetic inline, octet mode cleared by reset" (lane_rx
itself is unchanged from r01).

.. image:: figures/lane_rx_routed_r05.png
   :width: 420

Flow
----

The tree step stitched two chains and then repaired hold with scan_en free::

    [INFO FLW-0872] scan_stitch: chain 0 on rx_clk, 4656 flops, 7886 um, ...
    [INFO FLW-0872] scan_stitch: chain 1 on core_clk, 517 flops, 2678 um, ...
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 4524 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4808 hold buffers.

Almost all of those endpoints are SI pins, where a QN feeds the next flop's
SI over a few microns. After global routing, repair_design put 242 buffers on
one net (scan_en, 5,173 loads) and hold repair 32 more. Global routing had no
overflow (M2 41%, M3 44%, M4 and M5 under 7%), and detailed routing ended
with no violation.

Sign-off
--------

::

    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 2771 crossings with no [[crossing]] entry
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 4 ports meet logic with no buffer or pad between:
            scan_in[0], scan_in[1], scan_out[0], scan_out[1]
    FAIL  sdc          21 of 23 items passed
            fail input_delay/func: scan_in[0], scan_in[1]: no [[timing.port]] gives input_ns
    FAIL  mutants      0 of 2 items passed
            fail all: 60 % (at least 85), 18 of 30 caught
            fail control: 60 % (at least 70), 12 of 20 caught
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for lane_rx
    SIGNOFF FAIL lane_rx (not signed off): 22 passed; failed: mutants, crossings,
    electrical, sdc, record

==========================  ================
Figure                      r05
==========================  ================
Setup slack, func, SS       +0.157 ns
Hold slack, func, FF        +0.014 ns
Setup slack, shift, SS      +0.209 ns
Placed cells (no fill)      30,136
Cell area                   4,197.5 um2
Utilization                 66.7%
Wire length                 106,586 um
Router violations           0
DRC violations              0
Power (workload, SS)        6.39 mW
Static IR drop              0.13% (0.93 mV)
Line and branch coverage    96.6%, 96.1%
==========================  ================

Causes and fixes
----------------

- The configuration had no crossing entries. Each crossing now has its scheme
  and reason in signoff/lane_rx.toml, as the check's draft suggested: five
  synchronizer groups, the FIFO words as qualified data, and the two resets.
- The scan ports met the chain's first and last flops directly. The flow
  buffers ports in global placement, before the chains exist, so
  scan_stitch.tcl now adds a BUFx4 beside each scan_in pin and beside each
  chain's last flop.
- The functional SDC gave the scan ports a 0.5 ns budget that the
  configuration did not list. lane_rx.toml now lists it.
- The mutants of the partition are judged by the one bench run that its own
  configuration names (workload), which exercised little of the lock, marker
  and flush logic. The workload run now checks those rules after its
  throughput figure (commit "Bench: two 40G marker rows per host lane, and the
  partition's lock, marker and flush rules in workload"), which catches 26 of
  30 and 17 of 20 with ``--only lock,design,bench,mutants``.
- runs/signoff.csv is written by a run with ``--record`` once the level
  passes everything else.

The fixes were taken into r06, which reroutes lane_rx from detailed
placement.
