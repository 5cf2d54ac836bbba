Callisto-MLG integration notes
==============================

Callisto-MLG is hardened as one block of 372 x 186 um in ASAP7 and is
placed eight times in the PHY, once per port. Four SerDes clocks and their
80-bit words enter on the south edge, the ten host lanes leave on the north
edge, and core_clk, the resets and AXI4-Lite enter on the west edge. These
notes cover what the chip must provide and what it receives. The ports and
their protocols are specified in the interface specification, and the sizes
and budgets are derived in the plan.

Every measured figure below names the run that made it. The hand-off views
are release 1.2's and come from r25: ``lane_rx`` as rebuilt in r24 (with the netlist of r06 and
r11) and the top of r25 after its two rounds of the timing ECO, laid out on
the mended deskew start rule. A figure that names r24 or r25 was measured on
these layouts. Release 1.1's views come from r22, whose RTL does not start a
stream whose lanes are 60 blocks apart, within the skew limit.

Clocks
------

==============  =====  =====  ===============  ====================  ==========================  ================
Clock           Edge   Layer  Pin centre (um,  Frequency             Relation                    Insertion / skew
                              r25)                                                               limit
==============  =====  =====  ===============  ====================  ==========================  ================
``core_clk``    west   M4     y = 98.172       1.0 GHz from the PLL  reference                   590 / 100 ps
``rx_clk0``     south  M5     x = 51.708       322.27 MHz, 100 ppm   asynchronous to all others  500 / 80 ps
``rx_clk1``     south  M5     x = 141.132      322.27 MHz, 100 ppm   asynchronous to all others  500 / 80 ps
``rx_clk2``     south  M5     x = 230.988      322.27 MHz, 100 ppm   asynchronous to all others  500 / 80 ps
``rx_clk3``     south  M5     x = 320.412      322.27 MHz, 100 ppm   asynchronous to all others  500 / 80 ps
ctl_clk         none   \-     \-               500 MHz               core_clk / 2, synchronous   420 ps
==============  =====  =====  ===============  ====================  ==========================  ================

Each ``rx_clk<p>`` pin sits directly below partition ``u_lane<p>``, whose
tree it feeds. ctl_clk is divided from ``core_clk`` at the clock entry at the
west end, and its insertion counts from the ``core_clk`` pin.

``core_clk`` must not stop for longer than the lane FIFO covers (about 90 ns
at FIFO_DEPTH 8) while a lane is enabled. doc/interface.rst (lane_rx ports)
gives the outcome of a longer stop and of stops within that limit.

Insertion delay
~~~~~~~~~~~~~~~

The chip balances these clocks against the neighbouring blocks. The figures
are the latency from the pin to each register or macro clock pin, with
extracted parasitics and the 5% derate, from the project's own clock check
(build/own_checks/LEVEL/func_slow and func_fast).

============  ==========  ======  ======  ==============  ===========  =========  ===
Level         Clock       Corner  Sinks   Earliest (ps)   Latest (ps)  Spread     Run
                                                                       (ps)
============  ==========  ======  ======  ==============  ===========  =========  ===
callisto_mlg  core_clk    SS      17,423  494.7           578.4        83.8       r25
callisto_mlg  core_clk    FF      17,423  309.0           378.5        69.5       r25
callisto_mlg  ctl_clk     SS      97      386.3           397.6        11.3       r25
callisto_mlg  ctl_clk     FF      97      213.6           224.2        10.5       r25
callisto_mlg  rx_clk0..3  SS      4,656   209.9           240.4        30.3       r25
callisto_mlg  rx_clk0..3  FF      4,656   121.1           138.6        17.4       r25
lane_rx       core_clk    SS      517     138.5           151.3        12.8       r24
lane_rx       core_clk    FF      517     77.6            88.8         11.1       r24
lane_rx       rx_clk      SS      4,656   207.0           237.3        30.3       r24
lane_rx       rx_clk      FF      4,656   119.5           137.0        17.5       r24
============  ==========  ======  ======  ==============  ===========  =========  ===

- The core_clk sinks include the 20 SRAM clock pins and every core_clk flop
  inside the partitions. The earliest sink and the spread leave out the
  ctl_clk divider's own clock pin, which is the source of ctl_clk and is
  clocked from the first trunk repeater, at 36.5 ps (SS) and 20.3 ps (FF).
- The timing ECO gives the clock gate of stream unit 0 a stronger cell and
  two of its inner buffers BUFx12f, which brings that gate's 1,219 registers
  from 612.3 ps to 583.8 ps at SS (r25's first round).
- Every clock meets its insertion and skew limit at both corners.
- Port budgets count from the mean arrival at the port registers. In r25
  the mean core_clk arrival is 501.4 ps at SS and 319.4 ps at FF, and the
  mean ctl_clk arrival 366.4 ps and 204.0 ps (signoff's figures).
- The top's Liberty views give ``rx_clk<p>`` a clock-tree path of under 1 ps,
  because the rx_clk trees lie inside the partitions. Balance rx_clk on the
  figures above.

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

The AXI budgets count from the mean ctl_clk arrival, which is earlier than
that of most core_clk registers (see the table above). A master clocked from
the chip's core_clk tree has to allow for that difference.

``ctl_phase`` stays low while the divider is held (both ``core_rst_n`` and
``axi_aresetn`` asserted) and in shift mode. It is valid once either reset is
released.

Resets
------

Every reset pin is active low, asynchronous at the pin and synchronized by two
flops in the domain that uses it. The chip may sequence them freely within
these rules:

- At power-up, assert all six resets with ``core_clk`` running, and hold
  ``core_rst_n`` and ``axi_aresetn`` low together for at least 4 core cycles,
  which holds the divider and starts ctl_clk from a known phase.
- Hold each reset low for at least 4 cycles of the clock that samples it
  (``core_clk`` for ``core_rst_n`` and ``axi_aresetn``, ``rx_clk<p>`` for
  ``rx_rst_n<p>``). Keep ``rx_rst_n<p>`` low until ``rx_clk<p>`` is running.
- The resets may be released in any order or together.
- ``host_ready`` rises 16 to 20 core cycles after ``core_rst_n`` rises. The
  host grants no credits before then.
- An AXI transfer may be presented at any time. It is accepted once the
  ctl_clk domain leaves reset, 8 core cycles after the synchronized
  ``axi_aresetn`` rises.
- A register write that changes the stream mode, lane enables or marker
  spacing realigns the affected streams. No reset is needed around it.

Each reset alone does this:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Reset
     - While asserted
     - After release
   * - ``core_rst_n``
     - ``host_valid`` and ``host_ready`` are low. Blocks in the partition
       FIFOs, deskew rings, stream units and elastic buffers are dropped, and
       the core status (lane map, alignment, BIP counts, error bits) clears.
       AXI, the registers, ctl_clk and the partitions' lock keep running.
     - ``host_ready`` rises with a credit count of 0. Streams start on markers
       recorded after the reset.
   * - ``axi_aresetn``
     - AXI ready and valid outputs are low and a response in flight is
       dropped. RW fields return to their reset values, with the outcome of
       writing that value (MARKER_SPACING back to 16384 blocks realigns every
       stream). Traffic and status are otherwise unaffected.
     - Transfers are accepted 8 core cycles after the synchronized pin rises.
   * - ``rx_rst_n<p>``
     - Flat lanes 5p to 5p+4 lose block and marker lock and their FIFOs are
       flushed. Streams using them stop with ALIGN_LOSS. Other streams, the
       core side and AXI are unaffected.
     - The lanes relock, and their streams restart on markers recorded after
       relock.
   * - ``core_rst_n`` with ``axi_aresetn``
     - ctl_clk is stopped, low.
     - In every order of release the register block sees its reset on at
       least 4 ctl_clk edges.

The reset pins need no timing relation to any clock. Inside the block each
reaches only the first stage of its synchronizers, in the clock entry and in
each partition, and that path is bounded at 700 ps from the pin at the slow
corner in functional mode. The constraints give each reset pin an input
delay of 0 against its clock with no reference pin, so the bound does not
include the clock tree's insertion. In r25 the worst of them is
``core_rst_n`` into ``u_lane3``, 352.1 ps of the 700 (347.9 ps of slack at
SS), timed flat across the hierarchy.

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
- A 40G stream that restarts after realignment keeps its marker cadence. A
  new cadence, which begins with a marker row, follows only a core reset, a
  mode change of the octet, or all four of its host lanes disabled.

With lanes aligned, empty elastic buffers, credits held and no bank
contention, a block leaves on ``host_valid`` at most 6 rx_clk plus 19 core_clk
cycles (37.6 ns) after the rx_clk edge that sampled the last bit of the last
block of its row.

Port timing budgets
-------------------

The budgets are set in constraints/callisto_mlg.func.sdc and
constraints/callisto_mlg.shift.sdc and held by the sign-off configuration
(signoff/callisto_mlg.toml and the locked limits in
signoff/callisto_mlg.limits.toml). Except for the reset pins in functional
mode, every budget counts from the mean arrival of its clock at the port
registers, taken at each corner after the clock tree. Every input is driven
by a BUFx4 (``BUFx4_ASAP7_75t_R``) and every output loads 10 fF. Figures are
the delay outside the block, max and min, in ns.

.. list-table::
   :header-rows: 1
   :widths: 28 14 24 20 14

   * - Ports
     - Clock
     - Functional
     - Shift
     - Set by
   * - ``rx_data0..3``
     - ``rx_clk<p>``
     - in 1.40 / 0.20
     - in 1.40 / 0.20
     - requirements
   * - ``host_data0..9``, ``host_valid0..9``, ``host_ready``
     - ``core_clk``
     - out 0.50 / 0
     - out 0.50 / 0
     - requirements
   * - ``host_credit0..9``
     - ``core_clk``
     - in 0.45 / 0
     - in 0.45 / 0
     - requirements
   * - ``axi_*``
     - ctl_clk
     - in 0.90 / 0, out 0.90 / 0
     - in 0.90 / 0, out 0.90 / 0
     - requirements
   * - ``ctl_phase``
     - ``core_clk``
     - out 0.50 / 0
     - out 0.50 / 0
     - project
   * - ``core_rst_n``, ``axi_aresetn``
     - ``core_clk``
     - 0.70 max from the pin
     - in 2.0
     - project
   * - ``rx_rst_n0..3``
     - ``rx_clk<p>``
     - 0.70 max from the pin
     - in 2.0
     - project
   * - ``scan_in[2p]``, ``scan_out[2p]``
     - ``rx_clk<p>``
     - in 0.50, out 0.50
     - in 2.0, out 2.0
     - project
   * - ``scan_in``, ``scan_out`` bits 2p+1, 8, 9
     - ``core_clk``
     - in 0.50, out 0.50
     - in 2.0, out 2.0
     - project
   * - ``scan_in[10]``, ``scan_out[10]``
     - ctl_clk
     - in 0.50, out 0.50
     - in 2.0, out 2.0
     - project
   * - ``test_mode``, ``scan_en``
     - none
     - held 0
     - held 1
     - project

In shift mode every clock runs at 10 ns and ctl_clk is ``core_clk``. The
reset pins are then ordinary inputs, because each reset synchronizer passes
its pin straight through. The scan ports keep a budget in functional mode so
that the first scan input and the last scan output stay constrained, although
the chains carry no data there. ``test_mode`` and ``scan_en`` are held by case
analysis in each mode and are not timed, so they must be static (see Scan
chains).

The ``lane_rx`` views carry the partition's own budgets, split from the top's
(constraints/lane_rx.func.sdc and lane_rx.shift.sdc):

=======================================================  ========  =====================  ===============
Ports                                                    Clock     Functional             Shift
=======================================================  ========  =====================  ===============
``rx_data``                                              rx_clk    in 1.50 / 0.20         in 1.50 / 0.20
``lane_credit``                                          core_clk  in 0.60                in 0.60
``lane_valid``, ``lane_block``, ``lane_marker``, sts_*   core_clk  out 0.60               out 0.60
``cfg_*``                                                core_clk  in 0.30                in 0.30
``core_rst_n``, ``rx_rst_n``                             own       0.70 max from the pin  in 2.0
``scan_in``, ``scan_out``                                chain     in 0.50, out 0.50      in 2.0, out 2.0
=======================================================  ========  =====================  ===============

The 1.50 ns on ``rx_data`` is the top's 1.40 ns plus 0.10 ns for the top's
port buffer and wire.

Scan chains
-----------

The design is full scan with 11 chains, each in one clock domain and without
lockup latches. The chains are stitched in the layout, so the RTL's
``scan_out`` bits read 0 and only the routed netlists of both levels carry
the chains. The scan ports are on the east edge of the top.

=====================  ==============  ========================  ======  ============  ===
Scan bit (in and out)  Chain in        Clock                     Flops   ``scan_out``  Run
=====================  ==============  ========================  ======  ============  ===
2p (p = 0 to 3)        ``u_lane<p>``   ``rx_clk<p>``             4,656   true          r25
2p+1 (p = 0 to 3)      ``u_lane<p>``   ``core_clk``              517     inverted      r25
8                      top             ``core_clk``              7,668   true          r25
9                      top             ``core_clk``              7,668   true          r25
10                     top             ctl_clk (``core_clk``)    97      inverted      r25
=====================  ==============  ========================  ======  ============  ===

Every scan flop is an SDFH, which has only QN, so each stage inverts. A
chain's ``scan_out`` repeats ``scan_in`` after as many shift cycles as the
chain has flops, inverted when that count is odd. The longest chain takes
7,668 cycles, 76.7 us at 100 MHz. The shift simulation of r25
(tests/scan/shift.py on the routed top after the timing ECO, with the routed
partitions) passed all 11 chains in 8,180 cycles.

Shift mode is entered with the clocks stopped low:

1. Set ``test_mode`` to 1. ctl_clk then follows ``core_clk`` through the clock
   entry's mux, every reset synchronizer passes its pin straight through, and
   ``ctl_phase`` is held low.
2. Set ``scan_en`` to 1. Every flop takes its scan input and every clock gate
   is held open.
3. Run each chain's clock from its pin at up to 100 MHz. The resets have no
   effect while ``scan_en`` is high.

The ctl_clk mux is a static select, so ``test_mode`` may change only while
``core_clk`` is stopped, and functional mode starts again with the power-up
reset. Only shift is a timed mode. Capture (``scan_en`` low with ``test_mode``
high) is not a mode of the constraints, so its timing has not been checked.

Power
-----

The top's supply pins are its M9 straps, which run the full height of the
block (y from 1.07 to 184.69 um). They are 1.6 um wide on a 21.6 um pitch,
VDD and VSS in pairs. M8 straps of the same width and pitch run east to west
under them.

=====  =====  ================================  ====================================
Net    Layer  Count                             Centres (um)
=====  =====  ================================  ====================================
VDD    M9     17                                x = 5.08 + 21.6k, k = 0 to 16
VSS    M9     18                                x = 3.08 + 21.6k, k = 0 to 17
VDD    M8     9                                 y = 5.08 + 21.6k, k = 0 to 8
VSS    M8     9                                 y = 3.08 + 21.6k, k = 0 to 8
=====  =====  ================================  ====================================

The bumps of each rail sit on every second M9 strap of that rail where it
crosses every second M8 strap of the same rail, so each rail is fed on a
43.2 um grid. The VSS grid is offset from the VDD grid by one strap pitch in
both directions, so no VSS bump lands beside a VDD bump:

=====  ===============================================================  =========================================  ======
Net    x (um)                                                           y (um)                                     Points
=====  ===============================================================  =========================================  ======
VDD    5.08, 48.28, 91.48, 134.68, 177.88, 221.08, 264.28, 307.48,      5.08, 48.28, 91.48, 134.68, 177.88         45
       350.68
VSS    24.68, 67.88, 111.08, 154.28, 197.48, 240.68, 283.88, 327.08,    24.68, 67.88, 111.08, 154.28               36
       370.28
=====  ===============================================================  =========================================  ======

The partitions bring their supply out as M5 straps (27 each of VDD and VSS,
0.12 um wide on a 2.976 um pitch), and the top joins them from its M6 straps.

The static IR drop limit of 3% per rail, with each SRAM at 2 mW, is shared
out between the levels, since their drops add:

============  ========================  =================================  ===
Level         Share                     Worst drop                         Run
============  ========================  =================================  ===
lane_rx       0.5% (3.5 mV at 0.7 V)    0.12% (0.86 mV) VDD, 0.11% VSS     r24
callisto_mlg  2.5% (17.5 mV at 0.7 V)   1.33% (9.33 mV) VDD, 1.25% VSS     r25
Sum           3%                        1.45% VDD                          \-
============  ========================  =================================  ===

These figures come from the sign-off IR check, which feeds each net over its
block pins on their top layer, so the top was fed along its whole M9 straps.
The drop with the bump points above alone has not been measured. At the workload's activity
the block draws 165.6 mW at TT (r25), with the twenty SRAMs at 2 mW each (about
57 mA at 0.7 V).

Pin orders
----------

``make handoff`` writes the pin order of each level from its routed database
(6_final.odb) with flow/scripts/write_pin_order.tcl, to
build/LEVEL/views/LEVEL_pins.csv, and copies it to build/handoff/LEVEL/ and
doc/pins/. The file is generated and is not edited by hand.

- A first comment line names the level and the database it was written from.
- The header is ``edge,pin,layer,x_um,y_um``, then one row per signal pin. The
  supply pins are left out (see Power).
- Rows are grouped by edge (south, west, north, east) and run west to east
  along the south and north edges and south to north along the west and east
  edges.
- ``x_um`` and ``y_um`` are the centre of the pin shape, from the die's
  south-west corner. North and south pins are on M5, west and east pins on
  M4.
- The script stops with an error if a port has more than one shape or lies
  off the die edge.

============  =====  ====  =====  ====  =====  ===
Level         South  West  North  East  Total  Run
============  =====  ====  =====  ====  =====  ===
callisto_mlg  328    110   681    24    1,143  r25
lane_rx       82     0     382    0     464    r24
============  =====  ====  =====  ====  =====  ===

Hand-off views
--------------

``make handoff`` collects these views in build/handoff/ for the top and for
``lane_rx``, from each level's routed database:

=====================  ======================================================
View                   Contents
=====================  ======================================================
Database               routed OpenROAD database (6_final.odb)
GDS                    final layout
LEF                    abstract with pins and obstructions
Liberty                one model per corner: slow (SS, 0.63 V, 100 C),
                       typical (TT, 0.7 V, 25 C), fast (FF, 0.77 V, 0 C)
Netlist                final Verilog netlist, with the scan chains
SPEF                   extracted parasitics (one set of RC rules serves both
                       corners)
SDC                    constraints for ``func`` and ``shift``
Pin orders             see Pin orders
Gray-bus report        spread and delay of every Gray pointer bus at both
                       corners, top only (doc/gray_bus_report.txt)
=====================  ======================================================

Estimates
---------

The SRAM macro (``fakeram7_256x34``) has a typical timing view only (0.7 V,
25 C). The constraints derate its cell delays by 10% each way at both corners
and grow its setup and hold checks by 10%, and these figures rest on it and
are estimates:

- setup and hold slack on every path into and out of the twenty macros, and
  the top's worst slack wherever such a path sets it,
- the macros' clock-to-output, 0.218 ns in the typical view and 0.24 ns
  with the derate,
- the top's power and IR drop, which take each macro at 2 mW.

The port budgets, the insertion figures and every ``lane_rx`` figure involve
no macro arcs. Every macro sits behind registers, so no arc of the top's
Liberty views passes through one.

Status
------

Release 1.2 is signed off on its layouts: ``signoff run`` gives SIGNOFF PASS
on ``lane_rx`` (r24's layout, with r11's netlist) and on the top (r25, after
two rounds of the timing ECO), whole and with ``--release``. Its RTL starts
and runs a stream whose lanes are up to 60 blocks apart, the skew limit.
Release 1.2 replaces release 1.1, which was signed off the same way on r19's
``lane_rx`` and r22's top.
Every own check passes on r24 and r25, and the hand-off
views are those of ``make handoff TOP_VARIANT=eco2`` on them. r21's views,
whose GDS lacks wires that its database has, are not for use. The run
records in runs/ give the details. The figures in these notes name their
run.
