r03 and r04: callisto_mlg with local resets and the deskew fix
===============================================================

r03 synthesized the top after the stream unit and elastic queues were cut and
the local core reset registers were added (commit "Local core reset registers
in every top unit"). It gave 90,361 cells, against 107,223 in r02. It was
stopped during placement, once the deskew fix was ready, so that one
placement would judge both changes.

r04 is the same with the deskew fix (commit "Deskew: bank grant from flops
beside each bank, control updated from registered writes"), through
detailed placement with ``make callisto_mlg-place``.

.. image:: figures/callisto_mlg_placed_r04.png
   :width: 600

Results
-------

::

    core_clk   max   slow  WNS     17.5 ps  TNS        0.0 ps  failing 0 of 33075
    ctl_clk    max   slow  WNS    134.7 ps  TNS        0.0 ps  failing 0 of 227
    rx_clk0    max   slow  WNS    398.9 ps  TNS        0.0 ps  failing 0 of 95
    rx_clk3    max   slow  WNS    285.7 ps  TNS        0.0 ps  failing 0 of 95
    logic cells 88733, tap cells 11896, scan flops 15844, non-scan flops 0, clock gates 20
    SLVT 7710 of 88733 logic cells (8.7%)

========================  ================  ================
Figure                    r02               r04
========================  ================  ================
core_clk setup WNS        -163.2 ps         +17.5 ps
core_clk setup TNS        -448.7 ns         0
Cells at synthesis        107,223           91,385
Placed logic cells        107,618           88,733
Scan flops                18,666            15,844
SLVT share                10.2%             8.7%
========================  ================  ================

The worst setup path now runs from the octet mode register to an elastic
write queue entry (+17.5 ps), and the worst deskew path is no longer among
the first ten. The floorplan check passes on the placed database.

The hold figures (core_clk -235 ps at the fast corner) are taken with ideal
clocks before any tree and only show where hold buffers will be needed.

Costs of the fix
----------------

The deskew now takes two more core cycles: one for the bank's own read
register and one for the control seeing writes a cycle late. The bench's
latency run still passes at the pins (34.0 ns for 40G and 31.5 ns for 10G,
against 37.6 ns). The plan's budget inside the top is not measured directly.
From the deskew unit bench (lane_valid to su_valid in 9 to 10 cycles) and the
stream bench (su_valid to host_valid in 3 cycles), the first block of a row
now leaves at 12 to 13 core cycles, the second block of a 10G pair at 13 to
14, and the last block of a 40G row at an estimated 15 to 16, against 14. It
stands open in signoff/pending under latency_budget.

What was not checked
--------------------

The constraint check after placement stops on scan_out[0] to scan_out[7],
which the partition's views leave without arcs while its chains are tied off,
so the report and the picture were made by hand from the placed database. No
clock tree was built on r04.
