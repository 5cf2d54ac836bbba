Callisto-MLG integration notes
==============================

Callisto-MLG is hardened as one block of 372 x 186 um in ASAP7 and is
placed eight times in the PHY, once per port. These notes cover what the chip
must provide and what it receives. The ports and their protocols are specified
in doc/interface.rst, and the sizes and budgets are derived in doc/plan.rst.

Clocks
------

==============  ==========  ======================  ==========================  =================
Clock           Pin edge    Frequency               Relation                    Insertion / skew
==============  ==========  ======================  ==========================  =================
``core_clk``    west        1.0 GHz from the PLL    reference                   590 / 100 ps
``rx_clk0..3``  south       322.27 MHz, 100 ppm     asynchronous to all others  500 / 80 ps
ctl_clk         internal    500 MHz                 core_clk / 2, synchronous   420 ps
==============  ==========  ======================  ==========================  =================

Each ``rx_clk<p>`` pin sits directly below partition ``u_lane<p>``, whose tree
it feeds. The insertion limits are what the chip balances against the
neighbouring blocks. Port budgets count from the mean clock arrival at the
port registers, so the chip's own balancing sets the rest.

In shift mode (``test_mode`` = 1, ``scan_en`` = 1) every clock comes from its
pin at 10 ns, and ctl_clk is ``core_clk`` through the clock entry's mux.

Using ctl_phase
---------------

The AXI4-Lite ports run on ctl_clk, which the block divides from
``core_clk``. The chip's AXI master runs on ``core_clk`` and aligns to
``ctl_phase``, a core_clk output that is high in exactly the core cycle that
begins with a rising edge of ctl_clk.

- The core_clk edges at which the master samples ``ctl_phase`` low are the
  ctl_clk rising edges.
- On those edges the master launches its AXI outputs and samples the block's.
- Each AXI signal therefore has the whole 2 ns ctl_clk cycle, split as
  0.90 ns outside the block and the rest inside.

``ctl_phase`` is low in shift mode. It is valid once the divider runs, which
is whenever either ``core_rst_n`` or ``axi_aresetn`` is released.

Reset sequencing
----------------

Every reset pin is active low, asynchronous at the pin and synchronized inside
the block. The reset of each domain acts alone, as doc/plan.rst (Resets)
describes, so the chip may sequence them freely within these rules:

- Hold each reset pin low for at least 4 cycles of the clock that samples it
  (``core_clk`` for ``core_rst_n`` and ``axi_aresetn``, ``rx_clk<p>`` for
  ``rx_rst_n<p>``).
- Keep ``rx_rst_n<p>`` low until ``rx_clk<p>`` is running, because its
  synchronizer needs the clock to see the reset.
- At power-up assert all six resets with ``core_clk`` running. They may be
  released in any order or together.
- An AXI transfer may be presented at any time. The block accepts it once the
  ctl_clk domain leaves reset, 8 core cycles after the synchronized
  ``axi_aresetn`` rises.
- A core reset alone leaves AXI and the registers running, so software can
  read and reconfigure during it.
- A register write that changes the stream mode, lane enables or marker
  spacing realigns the affected streams. No reset is needed around it.

Host lanes
----------

Each host lane carries one stream of scrambled 66-bit blocks under credit flow
control. The host grants credits with one-cycle pulses on ``host_credit<h>``
and the block sends one block per credit with ``host_valid<h>``.

- After ``host_ready`` rises, the host grants its full credit count, at most
  255 per lane.
- It returns credits at least at the far end's rate, 156.25 M blocks/s per lane
  plus 100 ppm. Output is not paced, so a host that grants slower than this
  makes the elastic buffer overflow (BUFFER_ERROR).
- When ``host_ready`` falls, the host clears its count of granted credits.
  Pulses while ``host_ready`` is low are ignored.
- In 40G mode the four host lanes of an octet carry one 40GBASE-R stream with
  its own markers. The host deskews them as a 40GBASE-R receiver would.

Port timing budgets
-------------------

All figures are from the requirements, except where marked as the project's
configuration. The starting driver for inputs is BUFx4 (``BUFx4_ASAP7_75t_R``)
and the starting load on outputs is 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Ports
     - Clock
     - Budget outside the block
   * - ``rx_data0..3``
     - ``rx_clk<p>``
     - input delay 0.20 ns min, 1.40 ns max
   * - ``host_data0..9``, ``host_valid0..9``, ``host_ready``
     - ``core_clk``
     - output delay 0.50 ns
   * - ``host_credit0..9``
     - ``core_clk``
     - input delay 0.45 ns
   * - ``axi_*``
     - ctl_clk
     - 0.90 ns in, 0.90 ns out
   * - ``ctl_phase``
     - ``core_clk``
     - output delay 0.50 ns (project configuration)
   * - ``core_rst_n``, ``axi_aresetn``, ``rx_rst_n0..3``
     - none
     - asynchronous, synchronized inside
   * - ``test_mode``, ``scan_en``
     - none
     - static in functional mode
   * - ``scan_in``, ``scan_out``
     - shift clocks
     - project configuration at 10 ns

The clock uncertainties are 30 ps (core_clk), 60 ps (ctl_clk) and 90 ps
(rx_clk) for setup and 10 ps for hold.

With lanes aligned, empty elastic buffers, credits held and no bank
contention, a block leaves on ``host_valid`` at most 6 rx_clk plus 19 core_clk
cycles (37.6 ns) after the rx_clk edge that sampled the last bit of the last
block of its row.

Power feed points
-----------------

The block carries power on M8 and M9 and is fed from the chip's bumps on M9.
We plan 36 feed points on a 40 um grid, VDD and VSS alternating, each at the
nearest point of its net's M9 strap. Rows are y and columns x, in um from the
south-west corner:

======  =====  =====  =====  =====  =====  =====  =====  =====  =====
y, x    20     60     100    140    180    220    260    300    340
======  =====  =====  =====  =====  =====  =====  =====  =====  =====
150     VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS
110     VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD
70      VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS
30      VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD
======  =====  =====  =====  =====  =====  =====  =====  =====  =====

The static IR drop limit of 3% per rail is shared out as 0.5% inside each
partition and 2.5% in the top, with each SRAM taken at 2 mW. The twenty
macros alone draw about 57 mA at 0.7 V.

Hand-off views
--------------

``make handoff`` collects these views in build/handoff/ for the top and for
``lane_rx``, from each level's routed database:

=====================  ======================================================
View                   Contents
=====================  ======================================================
GDS                    final layout
LEF                    abstract with pins and obstructions
Liberty                one model per corner: slow (SS, 0.63 V, 100 C),
                       typical (TT, 0.7 V, 25 C), fast (FF, 0.77 V, 0 C)
Netlist                final Verilog netlist
SPEF                   extracted parasitics (one set of RC rules serves both
                       corners)
SDC                    constraints for ``func`` and ``shift``
Pin orders             pin, edge, layer and position for each level (CSV)
Gray-bus report        spread and delay of every Gray pointer bus, both corners
                       (``make own-checks``, build/own_checks)
=====================  ======================================================

The SRAM macro has a typical view only. Timing that involves it carries a 10%
derate and is an estimate.

Scan chains
-----------

The chains are stitched in the layout, so the RTL's ``scan_out`` bits read 0
and the netlists of both levels carry the chains. ``scan_in[2p]`` and
``scan_in[2p+1]`` enter partition ``u_lane<p>`` (4,656 flops on its rx_clk,
517 on core_clk), ``scan_in[8]`` and ``scan_in[9]`` the top's two core_clk
chains (7,874 and 7,873 flops) and ``scan_in[10]`` its ctl_clk chain (97
flops). Every SDFH has only QN, so each stage inverts the data it passes.
The chip's test controller must take the inversion of each chain from its
length.

Not yet delivered
-----------------

``lane_rx`` is routed and signed off, and its views are built (r06). The top
is not yet signed off, so its views, its Gray-bus report over all 40 buses
and its IR drop figures are not delivered. The status of each open item is
kept in signoff/pending and runs/.
