Callisto-MLG plan
=================

Callisto-MLG is the receive half of a 100G multi-link gearbox port in ASAP7.
Four SerDes lanes of 25.78125 Gb/s carry twenty MLG PCS lanes. We lock,
deskew and reorder those lanes, rebuild the 10GBASE-R and 40GBASE-R streams
they carry, and hand the streams to ten 66-bit host lanes with valid and
credit. The core clock is 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). The
PHY holds eight copies of the block, one per port, so the block is hardened
once and its views must stand alone.

This document is the specification. The bit formats, ports, registers and the
outcome of every collision are in doc/interface.rst, and the notes for chip
integration are in doc/integration.rst. The MLG lane structure follows the OIF
Multi-Link Gearbox Implementation Agreement. Every bit-level rule that the
block depends on is stated in doc/interface.rst, so that verification does not
depend on the agreement.

Figures marked as estimates are derived here, not measured. The SRAM macro
has a typical view only, so every timing figure that involves it is an estimate
and carries a 10% derate.

Data path and rates
-------------------

The rates set the structure.

==============================  ==============================================
Quantity                        Value
==============================  ==============================================
SerDes lane                     25.78125 Gb/s, 80 bits per rx_clk cycle
rx_clk                          322.265625 MHz nominal, within 100 ppm
PCS lane                        5.15625 Gb/s, 78.125 M blocks/s
Block interval of one lane      12.8 core cycles, 4.125 rx_clk cycles
Twenty lanes                    1.5625 G blocks/s
Deskew readers                  2 blocks per core cycle, 78% loaded
10G stream (2 lanes)            156.25 M blocks/s
40G stream (8 lanes)            625 M blocks/s on 4 host lanes
==============================  ==============================================

Each lane partition (``lane_rx``) works on rx_clk up to its lane FIFOs:

1. An input register takes the 80-bit word, and the deinterleave gives each of
   the five PCS lanes 16 bits a cycle.
2. Block sync is a 16-to-66 gearbox with slip and the block lock state machine
   on sync headers.
3. Marker lock finds the MLG marker at the spacing that MARKER_SPACING sets.
   The marker's lane number names the logical lane. BIP3 is accumulated
   between markers and checked against each marker's BIP field.
4. A lane FIFO per lane, 67 bits wide (block and marker flag), crosses into
   core_clk. Its depth ``FIFO_DEPTH`` is even, from 4 to 16, default 8.
5. An output register per lane (core_clk) drives valid, block and marker flag
   at the partition's north edge.

The top (``callisto_mlg``) works on core_clk:

1. Ingress. A two-entry staging buffer per lane returns credits to its
   partition.
2. Deskew banks. Bank k (0 to 4) holds flat lanes 4k to 4k+3, each in a ring
   of 64 blocks. Reads win over writes, and a staged write that has waited 8
   cycles takes the bank ahead of reads.
3. Deskew control. It records each lane's marker address, builds the logical
   lane map, and starts a stream once all of its lanes are mapped, hold marker
   lock and hold an unexpired marker. Two readers take two blocks a cycle from
   two different banks.
4. Reorder and stream map. Logical lanes 2j and 2j+1 form 10G stream j. With
   octet m in 40G mode, logical lanes 8m to 8m+7 form one 40GBASE-R stream on
   host lanes 4m to 4m+3.
5. Stream units, one per host lane. Each removes MLG markers, descrambles,
   inserts idles by count and scrambles again. Units 0 and 4 also carry a 40G
   stream at two blocks a cycle and regenerate its 40GBASE-R markers.
6. Elastic buffers. Pair e serves host lanes 2e and 2e+1, with a 3-entry
   write queue per host lane and a write-through path. A host lane holds at
   most 128 blocks, queued and stored together (doc/interface.rst, Registers,
   BUFFER_ERROR).
7. Host output. A host lane sends only while it holds a credit.
8. Registers. An AXI4-Lite slave on ctl_clk.

Rate is restored by count and the output is not paced. For every MLG marker
removed, one idle block is inserted right after the next idle, less one for every
40GBASE-R marker regenerated, so each stream leaves at exactly the rate at
which its lanes arrived. In 40G mode two insertions are at least eight
blocks of the stream apart. No idle is ever deleted. That limits the marker
spacing to 16384 blocks, where a 40G stream's removed and regenerated markers
balance. The host must therefore return credits at the far end's rate plus
100 ppm.

At 16384 the debt of a 40G stream stays within the few idles of one marker
row, whatever the stream carries. At a shorter spacing S the stream owes
one idle for about every 16384(S - 1)/(16384 - S) of its blocks (259 at
S = 256, 527 at S = 512), and a 10G stream one for every S - 1. A stream
keeps its rate only while it carries idles at least that often, and in 40G
mode only idles at least eight blocks apart count. Otherwise the debt grows.
The debt counter is 12 bits signed, so a debt above 2047 idles wraps and
4096 owed idles are dropped from the count. The bench stays inside this
condition.

Lane FIFO
~~~~~~~~~

The FIFO pointers step through 2 x ``FIFO_DEPTH`` codes from the middle of the
reflected Gray code of width w = clog2(2 x ``FIFO_DEPTH``). Step p has the code
gray(p + (2^w - 2 x ``FIFO_DEPTH``) / 2), so every step, the wrap included,
changes exactly one bit at any even depth. Each pointer crosses through one
``sync_cell`` per bit. On the read side the decision is one core cycle:
synchronized write pointer, Gray decode, compare, read enable. A read also
needs a credit from the top, counted inside the partition, so no combinational
path crosses the partition edge.

A FIFO is flushed by a request and acknowledge handshake between its two sides.

- A side raises its request when its own reset asserts (for the write side, its
  rx reset or a lane disable) and holds it until that reset has ended and the
  other side's acknowledge has been seen.
- The other side, on seeing the request, stops using the first side's pointer,
  clears its own pointer to step 0, and raises its acknowledge. The
  acknowledge falls after the request falls.
- The side in reset clears its own pointer only after it sees the
  acknowledge, so no pointer is cleared while the other side may still sample
  it.
- A side uses the other side's pointer only while all four handshake signals
  are low, and waits 2 further cycles after they fall.

Blocks in the FIFO at a flush are dropped.

40GBASE-R markers
~~~~~~~~~~~~~~~~~

In 40G mode stream unit 4m counts the blocks that it sends on host lanes 4m
to 4m+3, inserted idles included, and sends a marker row after every
4 x 16383 of them. Each host lane therefore carries a 40GBASE-R marker every
16384 blocks sent on it, the marker included. The count moves only when a
block is sent, so it stands still while the stream is stopped.

A restart after realignment is not a start. When a 40G stream stops with
ALIGN_LOSS and restarts on fresh markers, the unit keeps its count, and the
next marker row comes 16384 blocks sent after the row before the stop. That
marker's BIP covers every block sent on its host lane since the previous
marker, across the stop. We keep the cadence because the host's 40GBASE-R
receiver would lose alignment marker lock on a marker row out of cadence.

A new cadence starts only when the stream unit is reset, by ``core_rst_n``, by
a CONTROL change of the octet, or while all four of the octet's HOST_ENABLE
bits are clear. The unit then sends a marker row before any other block, and
the spacing counts from that row.

Memories
--------

Twenty ``fakeram7_256x34`` macros (8.93 x 42 um, single port, pins on the left
edge on M4) sit in the top in ten pairs. Each pair is one ``sram_256x68``
wrapper with registered inputs and a registered output. A request presented in
cycle t is written at the start of t+2, or its read data is valid during t+3.
The deskew banks drive the macros from their own read stage and write grant
flops and leave the wrapper's input register out, so there a request is
written at the start of t+1 or its read data is valid during t+2.
The macro's clock-to-output is 0.218 ns in its typical view (0.7 V, 25 C),
0.24 ns with the derate, and a register follows it directly.

==============  =====  ================================  ==============================  ==================
Use             Pairs  Entry                             Organisation                    Load per cycle
==============  =====  ================================  ==============================  ==================
Deskew bank     5      block, marker flag, spare bit     4 lanes x 64 blocks (819 ns)    0.31 wr + 0.31 rd
Elastic buffer  5      block (66 of 68 bits)             2 host lanes x 128 blocks       0.31 wr + 0.31 rd
==============  =====  ================================  ==============================  ==================

The elastic load is an upper figure, because a block that passes by
write-through never enters the memory.

The deskew address is {lane in bank, ring address[5:0]} and the elastic
address is {host lane bit, pointer[6:0]}. A ring of 64 blocks spans 819 ns.
Two entries are kept for the pipeline, so a lane holds at most 62 unread
entries. A lane 61 blocks ahead of the others of its stream holds its marker
and 61 blocks when their marker arrives, and that leaves one block time for
its row to start before the lane's next write. Bank contention can take
longer than that, so the skew limit is 60 blocks, or 768 ns, which meets the
requirement of about 800 ns.

Clocks
------

============  ====================================  =========  ==============  =================
Clock         Source                                Period     Setup / hold    Insertion / skew
                                                               uncertainty     limit
============  ====================================  =========  ==============  =================
core_clk      west pin                              1.000 ns   30 / 10 ps      590 / 100 ps
ctl_clk       core_clk / 2 at the clock entry       2.000 ns   60 / 10 ps      420 ps
rx_clk0..3    south pins, one per partition         3.1027 ns  90 / 10 ps      500 / 80 ps
============  ====================================  =========  ==============  =================

rx_clk is constrained at 322.27 MHz plus 100 ppm. The four rx clocks are
asynchronous to each other and to core_clk, and every crossing goes through a
``sync_cell`` or a Gray pointer. The 40 Gray pointer buses (two per lane) must
arrive within 150 ps of each other bit to bit, and within 700 ps from launch to
the first synchronizer flop, at both corners.

The divider is a flop (``ctl_divider``) toggling on core_clk, followed by a
``clock_mux`` whose select is test_mode. ctl_clk is a generated clock on the
mux output. Its phase leaves on ``ctl_phase``, a core_clk flop that is high in
exactly the core cycle that begins with a rising edge of ctl_clk. The
registers' configuration outputs are ctl_clk flops read directly by core_clk
logic, and status is read from core_clk flops directly. Both paths are
synchronous and timed. Write strobes that must act once in core_clk cross as
toggles with an edge detector.

Resets
------

Every domain has its own active-low reset pin, synchronized by a
``reset_sync`` in the domain that uses it. Every flop with a reset uses it
synchronously, because no ASAP7 scan flop has an asynchronous reset. A clock
gate is therefore forced open while its domain is in reset and while its FIFO
is being flushed, so that gated flops see their reset. A disabled lane or unit is held in reset and
leaves it only after its gate has been open for 4 cycles.

Each reset alone does this:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Synchronized in the clock entry and inside each partition. The partition
       read sides flush their FIFOs, their credits return to 2 and
       ``lane_valid`` goes low. Ingress, deskew, stream units, elastic buffers
       and host lanes reset. ``host_ready`` is low during the reset and for 16
       core cycles after. The core_clk status state (BIP counts, sticky bits,
       lane map, stream alignment) clears. The rx sides keep lock and refill
       after the flush. ctl_clk, the register block and AXI keep running.
   * - ``axi_aresetn``
     - Synchronized into core_clk in the clock entry. The ctl_clk domain reset
       ``ctl_rst_n`` is a core_clk flop, asserted while the synchronized pin is
       low and for 8 core cycles (4 ctl_clk cycles) after it rises. The
       register block and the AXI slave reset, and every RW field returns to
       its reset value with the consequences that doc/interface.rst gives for a
       write of that value. Status and counters are not reset. The data path
       runs on.
   * - ``rx_rst_n<p>``
     - Synchronized in rx_clk<p> inside partition p. Its five lanes lose block
       and marker lock and their FIFOs flush. The core side keeps running.
       Streams that use those lanes stop with ALIGN_LOSS and restart on fresh
       markers.

The divider is held, with ctl_clk stopped low, only while both synchronized
core_rst_n and synchronized axi_aresetn are asserted. Whichever is released
first restarts ctl_clk, and ``ctl_rst_n`` stays asserted for 8 core cycles
after axi_aresetn is released. The register block therefore sees its reset on
at least 4 ctl_clk edges in every order of release, and no AXI port accepts a
transfer while the logic behind it is in reset.

A reset pin reaches only the first stage of its synchronizers, here and in
the partitions, and is bounded like a crossing: at most 700 ps from the pin
to that stage, in the slow corner, in functional mode. The bound counts from
the pin, not from the mean clock arrival, because an asynchronous reset's
arrival has no relation to the clock tree's insertion. Counted from the mean
core_clk arrival (552 ps at SS in r09), the same 700 ps left 148 ps for the
300 um from ``core_rst_n`` to ``u_lane3``. Both levels' constraints give the
reset pins an input delay of 0 against their clock with no reference pin.
A partition's timing view credits its own clock latency on the reset pin's
check, so at the top a reset path into a partition shows more slack in the
hierarchical view than in the flat one, by that latency (134 to 169 ps).
Both must pass, and the flat figure is the one reported.

Modes
-----

==========  =========  =======  ==============================================
Mode        test_mode  scan_en  Clocks
==========  =========  =======  ==============================================
``func``    0          0        as in Clocks above
``shift``   1          1        every clock from its pin at 10 ns (100 MHz),
                                ctl_clk is core_clk through the mux
==========  =========  =======  ==============================================

In shift mode each ``reset_sync`` passes its pin straight through and every
clock gate is held open by its test enable. The design is full scan with 11
chains. Each partition has one chain on rx_clk and one on core_clk, and the top
has two chains on core_clk and one on ctl_clk.

Levels
------

Two levels are hardened. ``lane_rx`` is hardened once and placed four times as
``u_lane0`` to ``u_lane3``. The top ``callisto_mlg`` holds the partitions, the
twenty macros and the top logic. Their sign-off configurations are
signoff/lane_rx.toml and signoff/callisto_mlg.toml.

Floorplan
---------

Data flows from south to north. The SerDes enter on the south edge, host lanes
leave on the north edge, and AXI and core_clk enter on the west edge. The test
ports are on the east edge.

Partition size
~~~~~~~~~~~~~~

We estimate the ASAP7 cell mix of a partition before synthesis. About 4,700 of
its 26,000 cells are flops (the FIFOs alone hold 5 x 8 x 67 = 2,680 bits), and
as scan flops they take 0.36 um^2 each (1.35 x 0.27 um). The other 21,300
cells average about 0.08 um^2, between a small NAND2 at 0.06 um^2 and an AO22
or XOR2 at 0.13 um^2. That gives about 3,400 to 3,500 um^2 of cells, an
average of 0.13 um^2 a cell. These are estimates until the first synthesis.

At the 58% starting utilization a partition needs about 6,000 um^2. We take
75 um wide by 80 um tall.

Inside a partition the input register and deinterleave lie along the south
edge, five lane columns run north, the FIFOs form a row near the north edge,
and the read side and output registers lie along the north edge. Each FIFO's
two pointer registers and their synchronizers are placed together, so that the
Gray buses are short and even.

Die outline
~~~~~~~~~~~

Four partitions with three 12 um channels and a 12 um margin at each end make
the die 4 x 75 + 3 x 12 + 2 x 12 = 360 um wide. The outline is about twice as
wide as tall, so it is 180 um tall. The bands from south to north are:

=====================  ============  ======  =================================================
Band                   y (um)        Height  Contents
=====================  ============  ======  =================================================
SerDes strip           0 to 4        4       the top's buffers for the rx pins
Partitions             4 to 84       80      ``u_lane0`` (west) to ``u_lane3`` (east)
Ingress and trunk      84 to 96      12      ingress staging, the core_clk trunk
Macro row              96 to 138     42      ten SRAM pairs, D0 E0 D1 E1 ... D4 E4
Logic                  138 to 176    38      deskew control, read bus, stream units, host registers
North strip            176 to 180    4       host pin buffers
=====================  ============  ======  =================================================

The AXI register block and the clock entry sit at the west end of the logic
band. The read bus is two blocks wide and runs east to west.

The top's own 17,000 cells take about 2,200 um^2 at the same average area,
against about 32,000 um^2 of the die outside the partitions and macros. The
outline is therefore set by the partition row and the macro row, not by the
top's logic.

Channels and the macro row
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Channels between partitions are 12 um wide, the most the requirements
  allow. They keep the partitions apart and leave rows for top buffers.
- In each pair one macro is mirrored, so that both face their pins into a
  shared channel of at least 14 um. The channel holds the hold buffers and
  the flops that drive the macro pins: the wrapper's input registers in an
  elastic pair, and the bank's read stage and write grant in a deskew pair,
  whose data and address then pass a 4:1 select on the way in. A pair is 8.93 + 14 + 8.93 = 31.9 um wide.
- Ten pairs take 319 um of the 336 um between the end margins, which leaves
  about 1.9 um between neighbouring pairs. Every gap under 14 um gets a
  placement blockage, because rows there get no taps.
- Each deskew pair sits over the partition lanes it stores, and each elastic
  pair under the pins of its two host lanes.

Pins per edge
~~~~~~~~~~~~~

Pins on the north and south edges are on M5 (vertical, pitch 0.048 um), and
pins on the west and east edges on M4 (horizontal, pitch 0.048 um).

==========  =======================================================  ====  ===========  =======  ==============
Edge        Ports                                                    Pins  Length (um)  Tracks   Tracks per pin
==========  =======================================================  ====  ===========  =======  ==============
Top north   host_data0..9, host_valid0..9, host_credit0..9,          681   360          7,500    11.0
            host_ready
Top south   rx_clk0..3, rx_rst_n0..3, rx_data0..3                    328   360          7,500    22.9
Top west    core_clk, core_rst_n, axi_aresetn, AXI (106 bits),       110   180          3,750    34
            ctl_phase
Top east    test_mode, scan_en, scan_in, scan_out                    24    180          3,750    156
lane_rx N   core_clk, core_rst_n, lane_*, cfg_*, sts_*, test ports   382   75           1,562    4.1
lane_rx S   rx_clk, rx_rst_n, rx_data                                82    75           1,562    19
==========  =======================================================  ====  ===========  =======  ==============

The north edge of a partition is the densest, with one pin every 0.196 um. At
two tracks a pin the 382 pins would need 37 um, so the pin count does not
limit the partition's 75 um width. The host pins of one elastic pair (136)
over its 31.9 um give 4.9 tracks a pin.

Clock tree
~~~~~~~~~~

core_clk enters at the west at the height of the trunk band. A pre-placed
trunk of BUFx12 repeaters on M6 and M7, with a double-width rule, runs along
that band, and a balanced tree fans out from it to the four partition pins
(on their north edges), the ten pair channels and the top's flops. A partition
pin is tapped early by the partition's own insertion delay, and gated branches
are tapped one level early to absorb the gate.

The insertion estimate takes 0.5 ps/um of repeated trunk, 60 ps of entry and
root, 120 ps inside a partition or 80 ps of top leaves, and 40 ps for a clock
gate. All figures are estimates.

========================  ============================  ==========================
Step                      North-east host register      East partition read side
========================  ============================  ==========================
Entry and root            60 ps                         60 ps
Trunk                     450 um, 225 ps                316 um, 158 ps
Partition tree or leaves  80 ps                         120 ps
Clock gate                40 ps                         none
Sum                       405 ps                        338 ps
========================  ============================  ==========================

The tree is balanced to its latest sink. Taking the largest step of each kind
together (225 + 60 + 120 + 40 = 445 ps) bounds it at about 450 ps. With the 5%
late derate that is 473 ps, and we carry 490 ps as the upper estimate to allow
for the trunk's path around the macro row. That leaves at least 100 ps against
the 590 ps limit. The first placed top checks this with a trial tree.

Each rx_clk tree lives inside its partition and is fed from the pin directly
below it, a path of a few um plus the partition's tree. The ctl_clk tree is
local to the west end. Its insertion counts from the core_clk pin through the
divider and the mux.

The tree as built (flow/callisto_mlg/clock_tree.tcl) follows this plan with
a few simplifications:

- The trunk is a chain of BUFx12 repeaters at equal steps of at most 95 um
  from the west pin to the middle of the die, then three balanced levels of
  BUFx12 at a quarter, an eighth and a sixteenth of the core width, which end
  in eight taps on the trunk band. At 60 um steps (r09) each stage took about
  40 ps at SS, nearly all of it the buffer's own delay, and the trunk reached
  the middle in 208 ps. Three repeaters at 92 um steps reach it in about
  166 ps (r11a), so about 40 ps comes off every core_clk sink.
- Each tap drives the registers nearest to it, and the tree builder builds
  only below the taps, below the twenty clock gates and below the ctl_clk
  root.
- The clock gates take the branch net that feeds their tap, one stage early.
  A gate of at most 500 registers gets a tree a level shallower than a tap's,
  so it is fed through a BUFx12 of its own beside it; only the two stream
  units that can carry a 40G row (1,133 registers each) take the branch net
  directly. Each partition pin gets a BUFx12 of its own on that net, so the
  partition's own tree runs in parallel with the top's leaf tree.
- The tree builder may still give such a gate's net a level more than a
  tap's. In r14 stream unit 0's gated tree had four levels and its registers
  came at 620.9 ps at SS, 133.7 ps after the earliest register. The timing ECO
  on the routed database therefore treats every clock gate whose registers
  arrive after 580 ps at SS, 10 ps under the insertion limit: the gate
  becomes an LVT ICGx2 and the buffers inside its gated tree that drive other
  buffers, where weaker than a BUFx12, become BUFx12f. The leaf buffers and
  the tree's shape stay, and setup and hold are repaired on the clocks as
  they end up.
- The ctl_clk divider is clocked from the first trunk repeater, beside the
  west pin, with its inverter and the mux placed next to it. Three BUFx4 at
  the root of ctl_clk then delay it to about 130 ps ahead of the core_clk
  registers, as five did before the trunk was shortened, so that the status
  reads into ctl_clk keep their slack and the paths out of it need little
  hold repair. In shift mode the mux passes the second trunk repeater, which
  arrives at about the same time as the divided clock.
- The divider's own clock pin is thus about 35 ps from the pin, far ahead of
  every other core_clk sink. It is the source of ctl_clk, whose own 420 ps
  limit forces it early, so it is held to core_clk's 590 ps insertion limit
  but kept out of core_clk's skew group. The insertion script reports it on
  a line of its own.
- The SRAM clock pins are taken off the pin net before the tree is built.
  Afterwards each gets a BUFx12 beside it, fed from the net that feeds the
  nearest register leaf buffer, so that it stands at the depth of the
  registers around it.
- The trunk nets route on the clock layers (M4 to M7) with the router's
  default rule. The planned double-width rule on M6 and M7 is not applied,
  and the tree builder's own rule on its root nets is taken off before global
  routing (pre_grt.tcl). With the rule kept, the router's incremental
  reroute after the repair on the global routes stopped on a negative edge
  count (GRT-0228); without it, the same step ran through (r09).

After the tree, ``scan_en`` is buffered as a tree with its case analysis
lifted: every earlier repair saw it held at 0, and it was one net of 15,868
pins at r08. ``test_mode``'s case analysis is lifted for the same repair and
set back at once, since it ran unbuffered across the die at 1.5 ns of slew
(r09). The repair on the global routes starts with ``repair_design``. Setup is then repaired to a margin of 40 ps, since routing cost
r08 up to 71 ps, then hold on the functional endpoints with the flow's 20 ps
margin, and then hold on the scan inputs with a margin of 10 ps. An SI wire
between neighbouring flops leaves 10 to 20 ps of hold slack at the fast
corner, so the full margin put a buffer on almost every SI pin (r07).

The flow times both corners in one session, and there the timer gives
ctl_clk its slow-corner source latency (divider, inverter and mux) at the
fast corner too, about 75 ps more than the fast corner alone. While hold is
repaired, ctl_clk-to-core_clk paths therefore carry that much more hold
uncertainty, which is taken off again before the database is written. The
same repairs, hold first and then setup where it is negative, run again on
the global routes (post_grt.tcl), where r08's routed misses of up to 30 ps of
hold inside core_clk first show.

Scan chains
~~~~~~~~~~~

Every flop is an SDFH, swapped in after synthesis. SDFH has only QN, so a
chain inverts at each stage. Once the cells are legal, scan_stitch.tcl puts
every flop on the chain of its clock domain, in serpentine order over bands
of the chain's area, and drives ``scan_out`` from the last flop in place of
the RTL's tie. The stages of each synchronizer stay together in order, so a
first stage is always followed by its own second stage and never ends a
chain. Each scan port gets a BUFx4, and the placement repair then runs again
on the new SI wires. No chain crosses a clock domain, so no lockup latch is
needed. The top's chains cross the die, so each goes out on every second band
and comes back on the others, which ends it beside its east-edge port.

=========  ============  ==========  ======================
Chain      Level         Domain      Flops
=========  ============  ==========  ======================
0          lane_rx       rx_clk      4,656
1          lane_rx       core_clk    517
2p, 2p+1   callisto_mlg  partition   through ``u_lane<p>``
8          callisto_mlg  core_clk    7,660
9          callisto_mlg  core_clk    7,660
10         callisto_mlg  ctl_clk     97
=========  ============  ==========  ======================

The longest chains are the top's two core_clk chains, 7,660 flops each or
76.6 us at 100 MHz (r12, 7,874 before the deskew change). A partition has
one chain per domain, so its rx_clk chain holds 4,656 flops.
tests/scan/shift.py shifts a pseudo-random stream through every chain of a
stitched database and compares ``scan_out`` with the stream, delayed and
inverted as the chain's length gives.

Partition views
~~~~~~~~~~~~~~~

The partition's timing views are written from its routed database and SPEF,
one corner a session (flow/scripts/write_views.tcl). Their SDC is the
functional one without ``set_driving_cell``, whose delay would otherwise be
counted into every arc, and without the 5% derate, which the top applies to
the view's arcs. The scan controls stay at 0, so the views hold no arcs from
``scan_in``. The chains inside a partition are timed in its own shift mode.

Layers and power
~~~~~~~~~~~~~~~~

Partitions route signals on M1 to M5 and bring power pins out on M5. The top
routes signals up to M7, crosses the partitions on M6 and M7, and carries power
on M8 and M9, fed at bump points on M9 that doc/integration.rst lists.

The static IR drop limit is 3% per rail, with each SRAM taken at 2 mW. Because
a partition's drop adds to the top's drop at its power pins, the limit is
shared out as 0.5% inside a partition and 2.5% in the top. At the typical
corner's 0.7 V this is 3.5 mV and 17.5 mV. The partition gets the small share
because the top feeds it on every one of its M5 straps, so its own drop is
only the path from M5 down to the cell rails, while the top carries all of the
block's current from the bumps.

Budgets
-------

Latency
~~~~~~~

With lanes aligned, elastic buffers empty, credits held and no bank
contention, a block leaves on its host lane at most 14 core cycles after the
last block of its row left a partition output register. The first block of a
row takes 10 cycles:

=====  ===============================================
Cycle  Stage
=====  ===============================================
0      last block of the row in a partition output register
1      ingress staging and registered write grant, SRAM write
2      row ready in deskew control
3      read issue
4      read stage beside the bank, SRAM read
5      SRAM read data
6      read register
7      read bus and reorder
8      marker removal and descramble
9      idle insertion and scramble, elastic write-through
10     host register, first block of the row
11     second block of a 10G row
13     last block of a 40G row (8 blocks at two a cycle: 10, 11, 12, 13)
=====  ===============================================

An idle inserted ahead of a 10G block takes that block's slot, so the block
and the rest of its row leave one cycle later, at worst 12.

A 40G unit sends up to two blocks a cycle on slots 0 and 1, which go to host
lanes n mod 4 and n+1 mod 4 of the aggregate. Its stream pipeline works like
this:

- An inserted idle takes the next free slot and never delays the row by more
  than its own slot. Behind an idle in slot 0 it goes out in slot 1 of the
  same cycle, and the block that held slot 1 waits a cycle. Behind an idle in
  slot 1 it goes out in slot 0 of the next cycle, beside the next block.
- The seven blocks after an idle that caused an insertion cause none (see
  doc/interface.rst, Streams). A row then carries at most one inserted idle,
  and its nine blocks leave in five cycles, the last at 14. Debt that is left
  over waits for later idles, and eight removed markers are paid off over
  eight such idles.
- A lane sends its 40GBASE-R marker from its own output register in the
  cycle after its last block before the marker row, while the data slots go
  on to the other lanes. The lane's next block is four positions on and
  leaves two cycles later at the earliest, so a marker row costs no data
  slot. The marker takes its BIP from the accumulator's input, which already
  holds that last block.

The latency run measures every block of a 40G row at 10 to 14 cycles, rows
with an inserted idle, eight idles in one row, seven idles ahead of one block
and a regenerated marker row inside a row included. The partition phases of
that run are fixed so that the two octet lanes that share a bank enter their
lane FIFOs 1.3 to 1.5 ns apart, which meets the condition of no bank
contention. The run checks it from
the arrival times and fails if a write in any measured row could wait behind
another write or a read of its bank. With random phases such a pair can
collide and one write then waits a cycle. In one run with random phases, 5
of 8126 rows with an insertion left at 15 cycles. That is what one phase set
gave, not a bound.

Because markers now go out beside data, an elastic pair can take two writes
in each of three cycles in a row around a marker row, against two in every
other cycle before. With the host lanes out of credit and the aggregate
arriving back to back, this leaves at most two writes waiting in a lane
queue of three (worked through the queue cycle by cycle, not run on the
bench).

Each bank decides its write grant a cycle ahead, from the ingress heads and
the read issue as they will be in the next cycle, and registers it. Deskew
control counts a write in the cycle in which the macro takes it, and no path
runs from the readers through a bank's grant into the control or the
ingress. The read stage and the registered grant drive the macros directly,
so the deskew banks use the memory wrapper without its input register.

The single-port elastic path without write-through would add 4 cycles, so
the write-through is required.

At the ports the partition adds its own bound. A block leaves ``lane_valid``
at most 6 rx_clk plus 5 core_clk cycles after the rx_clk edge that sampled
its last bit. At the pins a block of such a row therefore leaves on ``host_valid`` at most
6 rx_clk + 19 core_clk cycles after the rx_clk edge that sampled the last bit
of the last block of its row, 37.6 ns at 3.1027 ns.

Inside that bound, a block enters its lane FIFO on the fifth rx_clk edge after
the one that sampled its last bit, and reaches the partition output register
on the third core_clk edge after that write. The testbench takes that edge as
cycle 0, since it sees only the pins, and leaves out a row whose write edge
falls within 2 ps of a core_clk edge.

Bank ports
~~~~~~~~~~

In every 12.8 core cycles each bank takes 4 writes (one per lane) and gives 4
reads, so its single port is busy 8 / 12.8 = 62.5% of the time. The two
readers have 25.6 slots in the same time for 20 blocks.

Writes must not win by default. With the four SerDes in phase, all five banks
write in the same 4 of every 12.8 cycles. If writes won, the readers could use
only the other 8.8 cycles, moving at most 2 x 8.8 = 17.6 of the 20 blocks, or
1.375 G blocks/s against 1.5625, and the rings would overflow. Reads therefore
win, and a write waits in the ingress staging. The readers never use more
than 2 of the 5 banks in a cycle, so at least 3 banks are free for writes in
every cycle.

The 8-cycle guard bounds a write's wait. A staged write that has waited 8
cycles takes its bank, and at most three other guarded writes of the same bank
can be ahead of it in the round robin, so in steady traffic no write waits
more than 11 cycles. That is less than the 12.8 cycles between two blocks of
one lane, so every lane's writes keep pace with its arrivals. The bank that a guarded write
claims is registered before the readers choose, so a reader never loses a
request to it.

Throughput
~~~~~~~~~~

The workload run prints ``FIGURE deskew_gblocks_per_s``, the source blocks
delivered on all host lanes (MLG markers and inserted idles excluded) per ns
over a steady window of at least 10 us with all twenty lanes loaded. It must be
at least 1.555. At marker spacing 512 the source blocks arrive at
1.5625 x 511 / 512 = 1.5594 G blocks/s, so the target leaves 0.3% for the
window's edges.

Cells and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition is sized by ``FIFO_DEPTH`` after the first synthesis, to come
nearest 26,000 cells. The top's own logic was first estimated at 17,000
cells, which made the block about 4 x 26,000 + 17,000 = 121,000 cells and 20
macros. The first full synthesis measured 82,989 cells of top logic, buffers
and ties aside, and the top's size is set at 83,000 from that figure.

The table gives both. The measured column is a synthesis of the RTL as it
stood before the deskew latency change (commit 32c3dc3), with the unit
hierarchy kept, buffers, ties and macros aside. Kept boundaries stop some
optimization, so its total is 88,433, and the flat synthesis that the flow
uses gives 82,989. The latency change took 988 cells out of the deskew,
mostly the deskew wrappers' input registers, and the flat count fell to
82,001. The 40G stream unit change brings it to 83,534 in the flow's
synthesis (16 more registers), 534 over the figure set here and well inside
the size check's limit of 1.5 times that figure.

======================  =======  ========
Top unit                Planned  Measured
======================  =======  ========
Ingress                 3,000    11,608
Bank wrappers           2,500    5,880
Deskew control          2,000    7,967
Reorder                 1,500    4,500
Stream units            5,000    35,412
Elastic and host        1,500    19,564
Registers and status    1,500    3,467
Clock and reset entry   \-       35
Total                   17,000   88,433
======================  =======  ========

The plan left out most of the storage that the units need. Each of the 20
lanes has 2 x 67 bits of ingress staging. Every stream unit holds a block
pipeline, two 58-bit scrambler states and an input queue, 8 entries with two
write slots in the two units that can carry a 40G row and 2 entries in the
others. Each elastic pair has a write queue of 3 entries a host lane, and
each memory wrapper registers its outputs, the elastic wrappers their inputs
as well. The function is as
specified, and the size follows from it.

Placed and routed (r09, r06), the block holds 222,038 standard cells and 20
macros, against the 121,000 first estimated: 101,518 in the top and 30,130
in each partition, of which 17,946 and 6,600 are buffers, most of them for
hold.

Hold buffers on the SRAM inputs come on top at placement, up to about 440 a
pair where a pair channel is short of clock skew margin, so the placed count
is tracked against the synthesized one. SLVT cells stay at or under 25% of
the cells at every level.

Verification
------------

The specification comes first, then a Python reference model (model/), then
the RTL. Lane ordering and the bank pipeline are model-checked in Murphi
(model/murphi/lane_order.m and model/murphi/bank_pipeline.m, run by
``make model``), and model/murphi/README.rst records what they check, what
they leave out and the decisions they forced. The top testbench is
self-checking and is written from this specification, independently of the
RTL. Its runs are:

==============  ==============================================================
Run             Checks
==============  ==============================================================
``workload``    all lanes at +100 ppm, 600 ns of skew, spacing 512, throughput,
                then the partition's own rules: block lock after 64 valid
                headers and its loss, slips, marker recognition near misses,
                15 invalid headers that keep lock, BIP3 counts, a spacing
                change, and FIFO flushes at core and rx resets. With
                ``+overflow`` (lane_rx's own bench), streams 7 to 9 sit on
                lane pairs of one partition, and FIFO overflows from
                core_clk holds of 130 to 175 ns follow, in which each pair
                loses the same rows
``inphase``     SerDes in phase with zero skew, throughput
``mode40g``     both octets in 40G, a regenerated marker row per host lane
                after a realignment and after a core reset, with content,
                spacing and BIP, idle count, a mode change
``resets``      each reset alone in mid-traffic and an access right after,
                and a core reset of 4 cycles, shorter than the lane FIFO
                flush handshake
``gated``       disabled lanes and host lanes through resets and re-enable
``bip``         BIP error counts and their clear
``relock``      loss and return of block lock on one lane
``skew``        one lane beyond the deskew depth
``stall``       credit stalls, write-through order, overflow, lane FIFOs
                backed up by holding core_clk low for 28 to 40 ns at a time
``latency``     the bound at the pins and 14 core cycles from the partition
                output registers for every block of a row, in 10G and 40G,
                with 40G rows that carry an inserted idle, eight idles, seven
                idles ahead of one block or a regenerated marker row, and
                partition phases that keep bank contention out, with a count
                of bank write waits from the arrival times that must be 0
``regs``        every register, strobes, errors and same-cycle collisions,
                ``ctl_phase`` low in shift mode
``vectors``     a case from the reference model in tests/cases/
==============  ==============================================================

In every run the first block of a 10G stream after a core reset, the first
reset included, must leave its host lane exactly as it was sent on the
stream's first logical lane. Both scramblers of the unit leave reset at zero,
so the output scrambler undoes what the descrambler's zero start did to that
block. In every 40G run the checker also fails when two inserted idles
cannot have followed source idles at least 8 source blocks apart.

The lane FIFO has its own unit test (tests/run_fifo_test.sh) at depths 6 and
12. The project's own scripts cover what ``signoff`` does not measure: the
floorplan and scan targets, scan shift through every chain, a four-state reset
simulation, flat timing across the hierarchy, insertion delay and skew, the
SLVT share and the Gray-bus report. doc/design_review.rst maps each fault found
in review to these tests.

RTL freeze
----------

The RTL is frozen at commit d4e9e9e ("Stream queue indices wrap by overflow
at a power-of-two depth"). Its last two changes came from sign-off and the
own checks: the stream queue's index arithmetic, which Verilator's coverage
build simulated wrongly as a function, and the octet mode register, which
sampled CONTROL during core reset and stayed unknown in the four-state reset
simulation of the RTL. At this commit the bench passes all twelve runs with
99.2% of lines and 99.3% of branches covered, and mutants are caught at
28 of 30 (16 of 20 in control logic) in the top and 26 of 30 (17 of 20) in
lane_rx. A later RTL change needs a reason from a report, a review or a
failing test, and is recorded with it.

The freeze was lifted once, for the latency budget. Commit 6d6919d made the
deskew two cycles shorter (see Latency), with the latency run as its test and
a review of the changed plan (design review rows 17 to 19). With it the bench
covers 99.7% of lines and 100% of branches and catches 28 of 30 mutants (17
of 20 in control logic) in the top, after the stall run started to back the
lane FIFOs up.

It was lifted again for the 40G stream unit, whose rows with an inserted idle
or a regenerated marker row left at up to 17 cycles (design review row 17).
The unit now inserts into a free slot and sends markers beside the data (see
Latency), and the latency run covers those rows. With it the bench covers
99.7% of lines and 99.7% of branches and catches 28 of 30 mutants (17 of 20
in control logic) in the top. Draw 18, which the old unit's slower rows
caught in the mode40g run, can no longer be reached (see below). The new
expressions of the stream unit also moved the control draw, which now holds
draw 111, a read side flush mutant that clears its flag without the write
side's acknowledge. The resets run catches it with a core reset of 4 cycles,
which ends before the acknowledge comes back, so the read pointer is not
cleared and a marker from before the reset comes out again.

Surviving mutants
~~~~~~~~~~~~~~~~~

Two former survivors are caught since commit ff1e6d3. The check of the first
block after a core reset catches top 9 (stream unit 2's local reset stuck
off), and the lane FIFO overflows of the partition's workload run catch
lane_rx 93 (lane FIFO full-ahead test stuck at 0). With the 40G stream unit
change the bench catches 28 of 30 mutants (17 of 20 in control logic) in the
top. The lane_rx figure, 26 of 30 (18 of 20), is from commit ff1e6d3 and was
not run again with this change. These mutants survive. Top 18 and
92 need a queue state that no input reaches, and for the others no pin shows
the change.

=========  =======================================  ==============================================
Draw       Mutant                                   Why it survives
=========  =======================================  ==============================================
top 92     unit 5's queue head on the wrong entry   A 10G unit's queue never holds a block. The
                                                    readers keep at most two blocks in flight to
                                                    the unit, and an inserted idle holds stage A
                                                    for one cycle, so a block could wait in the
                                                    queue only with a third in flight
top 18     unit 4's queue count misread at four     The reader starts a unit's rows at most every
           or more entries                          6 cycles, also behind a core_clk hold, and a
                                                    40G unit sends a row with its one inserted
                                                    idle in 5, so a queue never holds more than
                                                    one block. The depth of 8 stays because it
                                                    is the reader's credit count, and fewer
                                                    credits would make the reader wait mid-row
top 24     bank 2 write enable stuck at 1           The ring reads each entry once and rewrites it
                                                    before any later read
top 91,    lane clock gate left open, flush busy    The gate only keeps a lane in reset clocked, or
96; lane   ending early                             closes before a flush that finishes long
101, 105                                            before the lane relocks
lane 7     a read needs two credits                 Only slows the draining of a backlog
lane 12,   flush quiet terms and cleared flag       A FIFO side starts one cycle early on a
19, 21                                              pointer already cleared, and the lane reset
                                                    outlasts the acknowledge round trip
=========  =======================================  ==============================================

Deskew protocol models
----------------------

Lane ordering through the deskew banks was model-checked in Murphi before the
deskew RTL was written (model/murphi, run by ``make model``). The models, their
sizes and what they leave out are described in model/murphi/README.rst. They
settled these rules, which the RTL follows:

- A recorded marker expires once its lane has written 62 more blocks, and a
  stream starts only when every one of its lanes holds an unexpired marker.
  Without expiry a stream can start a ring period off, since spacings of 512
  and 16384 blocks put every marker on the same ring address.
- A lane's marker record is cleared while its marker lock is low, and a marker
  is recorded only while the lock is seen. A lane without lock writes nothing,
  so expiry alone never ages a stale record.
- The marker spacing must exceed the expiry plus the skew plus the blocks in
  flight between the partition and the ring. The smallest spacing of 256
  blocks leaves room for 62 + 47 + 16 + 2.
- A running stream stops when a lane would hold more than 62 unread entries,
  or a write would land on an unread entry.

The bank pipeline model found no overrun, lost write or unbounded wait with
reads winning and the write guard. The starvation that makes reads win needs
four lanes a bank in phase, beyond the model's size, so the bench's in-phase
run covers it.

Measured sizes
--------------

The figures below come from the run records in runs/ (r01, r02 and r04).

==========================  ===============  ===================  ===================
Figure                      lane_rx (r01)    callisto_mlg (r02)   callisto_mlg (r04)
==========================  ===============  ===================  ===================
Cells at synthesis          25,472           107,223 own logic    91,385 own logic
Cells placed (no taps)      24,165           107,618              88,733
Die                         79.2 x 84.6 um   372 x 186 um         372 x 186 um
Utilization placed          57%              47% of free core     47% of free core
SLVT share placed           11.2%            10.2%                8.7%
core_clk setup WNS, placed  +220 ps          -163 ps              +17.5 ps
==========================  ===============  ===================  ===================

FIFO_DEPTH stays at 8, which gives the partition count nearest 26,000. The
partition's own core_clk tree takes 134 to 169 ps in r01's trial, against the
120 ps assumed in the insertion estimate above. The stock tree of the top in
r02 reached 1263 ps, which confirms that the planned trunk is required.

The top's own logic is more than five times the 17,000 cells planned. The
sub-estimates left out most of the storage that the units need: ingress
staging of 2 x 67 bits for each of 20 lanes, two 58-bit scrambler states and
a block pipeline in every stream unit, the elastic write queues and the
memory wrappers' registers. Between r02 and r04 the stream unit input queues
were cut to 2 entries with one write slot in the 10G-only units (units 0 and
4 keep 8 entries with two slots for the 40G row), and the elastic write
queues to 3 entries, the least that drops nothing when two 10G units catch up
into one pair. The size is now set from the measured figures, given under
Cells and threshold voltage.

The reset and deskew fixes of r04 added two core cycles to the deskew. The
bench's latency run measured the last block of a 40G row at 15 to 16 cycles
against 14, and the first block of a row at 12. One cycle came from deskew
control counting writes a cycle after the grant, the other from the bank's
read stage ahead of the wrapper's input register. The registered write grant
and the direct macro inputs of the banks, described under Latency, took both
back, and the same run now measures 10 to 14.

References
----------

- IEEE Std 802.3, Clause 49.2.4 (64B/66B transmission code), Clause 49.2.6
  (scrambler), Clause 49.2.13 (block lock).
- IEEE Std 802.3, Clause 82.2.7 (alignment marker insertion) with Tables 82-2
  and 82-3, and Clause 82.2.8 (BIP calculations) with Table 82-4.
- OIF Multi-Link Gearbox Implementation Agreement.
