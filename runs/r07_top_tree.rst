r07: callisto_mlg with its trunk, stitched chains and first route
==================================================================

r07 took the top, on the frozen RTL (d4e9e9e) and lane_rx's views of r05,
through placement with the chains stitched (``make callisto_mlg-place``), the
placed core_clk trunk and the tree below it, and global routing
(``make callisto_mlg-route``). It is the first top with a built tree. It was
stopped before detailed routing.

.. image:: figures/callisto_mlg_placed_r07.png
   :width: 560

Placement
---------

Stitching after detailed placement first left the new SI wires unrepaired,
and one deskew path read -158 ps because a QN drove a long SI wire at 886 ps
of slew. With the placement repair run again in scan_stitch.tcl, the only
negative endpoint at placement is the functional budget of ``scan_out[8]``::

    [INFO FLW-0872] scan_stitch: chain 8 on core_clk, 7874 flops, 20881 um, ...
    [INFO FLW-0872] scan_stitch: chain 9 on core_clk, 7873 flops, 12727 um, ...
    [INFO FLW-0872] scan_stitch: chain 10 on ctl_clk, 97 flops, 702 um, ...
    [INFO RSZ-0034] Found 10 slew violations.
    [INFO RSZ-0038] Inserted 28 buffers in 10 nets.
    core_clk   max   slow  WNS   -327.3 ps  TNS     -327.3 ps  failing 1 of 33085
    logic cells 84047, tap cells 11896, scan flops 15300, clock gates 20

The next worst setup endpoint is at +36.9 ps.

Clock tree
----------

clock_tree.tcl placed 4 trunk repeaters, 14 branch buffers, 8 taps and 4
partition buffers, and the tree builder added 1,533 buffers below the taps,
the clock gates and the ctl_clk mux::

    [INFO FLW-0834] clock_tree: 8 taps, 22 early sinks, 4 partition pins,
                    7894 leaf sinks, 29 nets for the tree builder
    [INFO FLW-0842] post_cts: 20 SRAM clock pins joined their leaf nets

Latency at the slow corner with placement parasitics
(flow/scripts/report_clocks.tcl):

=========================  ==============  ==================================
Clock                      Latency         Earliest and latest sink
=========================  ==============  ==================================
core_clk, slow             309 to 695 ps   ctl divider; elastic pair 1 SRAM
core_clk, fast             194 to 472 ps   same
core_clk mean, registers   484 ps (slow)   298 ps (fast)
ctl_clk network, slow      379 to 723 ps   AXI register block
=========================  ==============  ==================================

Against the limits (590 ps insertion and 100 ps skew for core_clk, 420 ps
for ctl_clk) the tree misses on three counts:

- The SRAM clock pins, joined to their wrappers' leaf nets, arrive last, at
  695 ps. Their read data then launches late into the deskew control
  (read_pointer paths at -210 ps before repair).
- The ctl_clk registers are spread over the die by their loads, so the
  ctl_clk tree spans it (344 ps of spread) on top of the source latency
  through the divider and the mux. A hold miss of -310 ps on
  ``u_axi_regs.axi_rdata[1]`` remains after repair.
- Clock gates and the divider take the branch net one stage early (309 ps),
  which leaves their enable paths short: the gate enables of host lanes 5,
  6 and 9 and units 1 and 6 read -208 to -267 ps before repair.

After the tree, setup repair with scan_en free and then hold repair gave::

    [INFO RSZ-0099] Repairing 596 out of 596 (100.00%) violating endpoints...
        final |  ...  | -285.239 |  -28046.0 | ... | scan_out[8]
    [INFO RSZ-0046] Found 14200 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 16226 hold buffers.
        final |  ...  | -310.814 | -47677.363 | u_axi_regs.axi_rdata[1]$_SDFFE_PN0P_/D

Most of the 16,226 hold buffers sit on SI wires between neighbouring flops.
The shift simulation passes on this database with the partitions of r06
(``tests/scan/shift.py``: 11 chains, 8,386 cycles, no mismatch).

Routing
-------

Global routing had no overflow (M2 36%, M3 33%, M4 26%, M6 20%, M7 under
1%, 922,082 um of wire), in 446 s of pin access and 826 s of routing. The
repair at global route then ran over 25 minutes without converging and was
stopped. The top's configuration now skips it (SKIP_INCREMENTAL_REPAIR), so
the remaining misses go to an ECO on the routed database.

Global routing was run again without the repair (371 s of pin access and
966 s of routing, again no overflow), and then the antenna repair ran for
over 30 minutes without a result and was stopped. ASAP7 has no antenna
rules, so the configuration now skips antenna repair too. Detailed routing,
GDS, the top's whole signoff run and the own checks on the routed top have
not run.

Next
----

- Fence the AXI register block at the west end, so that ctl_clk stays local
  as planned.
- Give the SRAM clock pins a branch of their own, balanced against the
  register leaves, in place of the wrappers' leaf nets.
- Tap the clock gates from the tap nets and balance their gated branches,
  and start the chain of ``scan_out[8]`` from the far end, so that its last
  flop lies near its pin.
- Apply the planned double-width rule on the trunk nets.
