r01: lane_rx through placement
==============================

The first run of the partition at full size, FIFO_DEPTH 8, from synthesis
through detailed placement with ``make lane_rx-place``, followed by views and a
trial clock tree (``make lane_rx-views lane_rx-clock-trial``).

.. image:: figures/lane_rx_placed_r01.png
   :width: 400

Sizing
------

Synthesis at the WC corner gives 25,472 cells (5,173 flops, all scan flops
after the swap, and 5 clock gates), with 3,308 um2 of cell area. The plan
sizes the partition at 26,000 cells by FIFO_DEPTH. A generic synthesis of the
same RTL gave 14,987 cells at depth 8, 19,493 at 12 and 22,890 at 16, which
is about 1,600 mapped cells per step of two. Depth 8 is therefore the setting
nearest 26,000, and the RTL keeps it.

From the reports::

    logic cells 24165, tap cells 1070, scan flops 5173, non-scan flops 0, clock gates 5
    SLVT 2708 of 24165 logic cells (11.2%)
    Design area 3630 um^2 57% utilization.

The die is 79.2 x 84.6 um. The floorplan starts at 58%, and the placed
design reads 57% after resize.

Timing
------

::

    core_clk   max   slow  WNS    220.2 ps  TNS        0.0 ps  failing 0 of 2059
    core_clk   min   fast  WNS     19.8 ps  TNS        0.0 ps  failing 0 of 1297
    rx_clk     max   slow  WNS    346.1 ps  TNS        0.0 ps  failing 0 of 9317
    rx_clk     min   fast  WNS     19.8 ps  TNS        0.0 ps  failing 0 of 9227

The worst core_clk path is the lane_valid output against its 0.6 ns budget.
The worst register-to-register path has +329 ps. The longest Gray pointer
crossing is the FIFO read mux at 365 ps against the 700 ps bound.

The trial tree (stock builder, no repair) gives core_clk 134 to 169 ps with
34 ps of skew and rx_clk 204 to 267 ps with 63 ps of skew. The partition uses
about 170 ps of the 590 ps core_clk budget, against the 120 ps that the plan
assumed.

What was not checked
--------------------

Scan chains are not stitched, no routing was run, and the Liberty views were
written from the functional SDC, which sets a driving cell. The views for the
top must be written without it in a later run.
