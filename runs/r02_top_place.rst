r02: callisto_mlg, first placement
==================================

The first top at full size: four lane_rx instances from r01's abstract, 20
fakeram7_256x34 macros and the top's own logic, through detailed placement
with ``make callisto_mlg-place``, then a trial clock tree.

.. image:: figures/callisto_mlg_placed_r02.png
   :width: 600

Size
----

Synthesis gives 107,223 cells for the top's own logic (18,666 flops, 20 clock
gates), against the plan's 17,000. The flops split as stream units 7,980,
elastic pairs 3,760, ingress 2,800, deskew control 1,032 and banks 1,010.
Placement reads::

    logic cells 107618, tap cells 11896, scan flops 18666, non-scan flops 0, clock gates 20
    SLVT 10952 of 107618 logic cells (10.2%)

The plan's sub-estimates assumed far less storage than the units need. The
ingress alone holds 2 x 67 bits for each of 20 lanes, and every stream unit
carries two 58-bit scrambler states and a two-stage block pipeline. After
this run the stream unit input queues were cut from 6 entries with two write
slots to 2 entries with one slot in 10G-only units, and the elastic write
queues from 4 to 3 entries, which took stream_output from 41,176 to 34,343
generic cells. The next synthesis gives the new figure.

Timing
------

::

    core_clk setup, slow: WNS -163.2 ps, TNS -448.7 ns, 9,586 of 38,719 endpoints failing
    ctl_clk +41 ps; rx_clk0..3 +433 / +357 / +286 / +266 ps

Every one of the worst paths starts at the core reset synchronizer in the
clock entry at the west edge. The synchronized reset crosses the 372 um die
through about 630 ps of buffers and then passes XOR and AND5 gates in the
stream units before reaching their flops (arrival 1105 ps). The fix is a
reset register near each unit, applied only as the flops' synchronous reset.

With the reset paths set aside in a scratch STA session on the same
database, the next paths are in the deskew. The worst is -153.5 ps, from the
reader's issue register through a bank's grant to an ingress head flop in
the east (g_ingress[13]), with about 400 ps of wire buffering. The failing
endpoints are in deskew control (903: member, unread count and read pointer
registers), the ingress of the east lanes (610) and bank 4 (56). These need
the bank grant registered near each bank before it reaches the control.

Clock tree trial
----------------

The stock tree builder, with no trunk, gives core_clk latencies of 569 to
1263 ps (mean 1084 ps) against the 590 ps limit. The plan's BUFx12 trunk on
M6 and M7, the SRAM clock pins moved onto the register tree, and gated
branches tapped early are needed, as the plan expected.

What was not checked
--------------------

Routing, scan stitching and repair after the tree were not run. The keep-outs
under gaps narrower than 14 um had to be made soft, because hard ones left end
caps off their rows (DPL-0004). Removing the rows under those gaps is open.
