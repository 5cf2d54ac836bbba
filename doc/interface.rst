Callisto-MLG interface
======================

Callisto-MLG receives twenty MLG PCS lanes on four SerDes ports and delivers
ten streams of 66-bit blocks on its host lanes. This document gives what is
seen at the ports of the top (``callisto_mlg``) and of the lane partition
(``lane_rx``), and the outcome wherever two requests can meet on one address or
resource. The plan (doc/plan.rst) gives the structure and budgets behind it.

Blocks and scrambling
---------------------

A block is 66 bits, ``blk[65:0]``, and bit 0 is transmitted first. The sync
header is ``blk[1:0]``. A data block has ``blk[0] = 0`` and ``blk[1] = 1``
(2'b10), a control block has 2'b01, and 2'b00 and 2'b11 are invalid. The
payload is ``blk[65:2]`` and the type byte of a control block is ``blk[9:2]``
(IEEE Std 802.3, Clause 49.2.4).

An idle block, before scrambling, is a control block of type 8'h1E with
``blk[65:10]`` all zero.

The scrambler is the self-synchronizing x^58 + x^39 + 1 of IEEE Std 802.3,
Clause 49.2.6. It runs over the payload bits in the order ``blk[2]``,
``blk[3]`` up to ``blk[65]`` and continues from one block to the next block of
the same stream. For each payload bit, scrambling gives s = d ^ s(-39) ^ s(-58)
and descrambling gives d = s ^ s(-39) ^ s(-58), where s(-k) is the scrambled
bit sent k bit times earlier in the same stream. Sync headers and markers are
never scrambled, and a marker does not advance the scrambler. A scrambler or
descrambler leaves reset with all 58 state bits at zero.

The functions ``scramble``, ``descramble``, ``is_idle``, ``marker_lane``,
``marker_block`` and ``bip_step`` in rtl/mlg_pkg.sv implement these rules
bit for bit. The testbench uses them, and the reference model (model/) agrees
with them.

Lanes
-----

SerDes port p (0 to 3) carries five PCS lanes in its 80-bit word. PCS lane l
(0 to 4) of partition p takes ``rx_data<p>[l + 5k]`` for k = 0 to 15, with
k = 0 first in time. Each lane's bit stream runs on across rx_clk cycles, and
a block can start at any bit of it.

We refer to the twenty lanes in three ways:

- The flat lane f = 5p + l (0 to 19) is the physical position. Registers
  indexed by lane use it.
- The logical lane is the lane number that the lane's MLG marker carries
  (0 to 19). The design finds it and needs no fixed wiring.
- Octet m (0 or 1) is logical lanes 8m to 8m+7, which feed host lanes 4m to
  4m+3. Logical lanes 16 to 19 feed host lanes 8 and 9, always in 10G mode.

Markers
-------

Every logical lane carries an MLG marker every S blocks, where S counts the
marker itself. At the transmitter the markers sit at block positions 0, S, 2S
and so on, the same on all twenty lanes. S = 64 times the MARKER_SPACING
register, so S runs from 256 to 16384 blocks and is 16384 after reset.

An MLG marker is a control block with the layout below (IEEE Std 802.3,
Clause 82.2.7). A 40GBASE-R marker has the same layout.

============  ====================
Bits          Field
============  ====================
``[1:0]``     sync header 2'b01
``[9:2]``     M0
``[17:10]``   M1
``[25:18]``   M2
``[33:26]``   BIP3
``[41:34]``   ~M0
``[49:42]``   ~M1
``[57:50]``   ~M2
``[65:58]``   ~BIP3
============  ====================

A block is a valid MLG marker of logical lane n when its header is control,
bytes M0 to M2 match row n of the table below, and the next three bytes are
their complements. The BIP bytes play no part in recognition. The encodings
are those of IEEE Std 802.3, Table 82-2, for PCS lanes 0 to 19.

====  ====  ====  ====      ====  ====  ====  ====
Lane  M0    M1    M2        Lane  M0    M1    M2
====  ====  ====  ====      ====  ====  ====  ====
0     C1    68    21        10    FD    6C    99
1     9D    71    8E        11    B9    91    55
2     59    4B    E8        12    5C    B9    B2
3     4D    95    7B        13    1A    F8    BD
4     F5    07    09        14    83    C7    CA
5     DD    14    C2        15    35    36    CD
6     9A    4A    26        16    C4    31    4C
7     7B    45    66        17    AD    D6    B7
8     A0    24    76        18    5F    66    2A
9     68    C9    FB        19    C0    F0    E5
====  ====  ====  ====      ====  ====  ====  ====

The 40GBASE-R markers that the design regenerates use IEEE Std 802.3,
Table 82-3, for PCS lanes 0 to 3.

====  ====  ====  ====
Lane  M0    M1    M2
====  ====  ====  ====
0     90    76    47
1     F0    C4    E6
2     C5    65    9B
3     A2    79    3D
====  ====  ====  ====

BIP3 bit k is the even parity of the block bit positions below, taken over
every block of the lane from the previous marker (included) up to the current
marker (excluded), as in IEEE Std 802.3, Clause 82.2.8 and Table 82-4. BIP3 is
computed over the blocks as they appear on the lane, which for data means
scrambled.

========  =====================================
BIP3 bit  Block bit positions
========  =====================================
0         2, 10, 18, 26, 34, 42, 50, 58
1         3, 11, 19, 27, 35, 43, 51, 59
2         4, 12, 20, 28, 36, 44, 52, 60
3         0, 5, 13, 21, 29, 37, 45, 53, 61
4         1, 6, 14, 22, 30, 38, 46, 54, 62
5         7, 15, 23, 31, 39, 47, 55, 63
6         8, 16, 24, 32, 40, 48, 56, 64
7         9, 17, 25, 33, 41, 49, 57, 65
========  =====================================

The first marker after marker lock has no previous marker, so its BIP is not
checked. Every later marker position is checked, and a mismatch is one BIP
error for that flat lane. Only BIP3 is compared; ~BIP3 is not checked.

Streams
-------

Row r of a logical lane is its r-th block counted from a marker, and row 0 is
the marker row. A stream is read row by row across its lanes.

- 10G stream j goes to host lane j. Its block 2r is row r of logical lane 2j
  and its block 2r+1 is row r of logical lane 2j+1.
- The 40G stream of octet m is handled by stream unit 4m and goes to host lanes
  4m to 4m+3. Its aggregate block n = 8r + t is row r of logical lane
  8m + 2 (n mod 4) + ((n div 4) mod 2). A row is therefore read in logical
  order 8m+0, +2, +4, +6, +1, +3, +5, +7. Aggregate block n is 40GBASE-R PCS
  lane n mod 4, so lane pair i of the octet carries 40GBASE-R PCS lane i. The
  40G scrambler runs over the aggregate data blocks in aggregate order.

On the way out each stream unit removes the MLG markers, descrambles, inserts
idles and scrambles again with its own output scrambler.

- A 10G stream leaves on host lane j in stream order.
- A 40G stream's output block n goes to host lane 4m + (n mod 4). Every host
  lane of the octet carries a 40GBASE-R marker every 16384 blocks, marker
  included. The markers are inserted as one row of four consecutive output
  positions (n mod 4 = 0 to 3), so host lane 4m+i carries the marker of
  40GBASE-R PCS lane i. The row is defined by positions, not by a cycle.
  Each host lane sends its marker in the cycle after its own last block
  before the row while it holds a credit, so the four markers can leave in
  different cycles, and a host lane can be valid in consecutive cycles. The cadence counts blocks
  sent, so it stands still while the stream is stopped, and a restart after
  realignment keeps it. A marker row out of cadence would make the host's
  40GBASE-R receiver lose alignment marker lock. A new cadence starts only after a core reset, a mode
  change of the octet, or while all four of the octet's host lanes are
  disabled, and its first output row is a marker row. A marker's BIP covers
  that host lane's outgoing blocks since its previous marker, the previous
  marker included, as they leave (scrambled), across any stop. The first
  marker row of a new cadence has no previous marker, and a receiver does not
  check its BIP.

Idle insertion restores each stream's rate by count. Every stream unit keeps a
signed debt counter, which goes up by one for every MLG marker removed and down
by one for every 40GBASE-R marker inserted. While the debt is positive, one
extra idle block is inserted directly after the next idle block of the
descrambled stream, and the debt drops by one. Nothing else is inserted or
deleted, so at any time the inserted idles equal the removed markers less the
regenerated markers less the debt still pending.

In 40G mode the seven blocks of the descrambled stream that follow an idle
which caused an insertion cause none, even when they are idles and the debt is
positive. The debt waits for the first idle after them, so a row of eight
blocks never carries more than one inserted idle.

The first block, data or control, after a stream starts or restarts can be
corrupted in its first 58 payload bits while the descrambler synchronizes. It
is still delivered.

Top ports
---------

Each family written here as ``name0..name9`` is a set of separate scalar or
vector ports, declared in that order. The ports are declared in table order,
except that all ``host_data`` ports come before all ``host_valid`` ports, and
those before all ``host_credit`` ports. "ctl_clk" means the internal
divided clock, whose phase leaves on ``ctl_phase``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz. It must not stop for longer than the lane FIFO
       covers while a lane is enabled (lane_rx ports)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``axi_aresetn``
     - in
     - 1
     - async
     - Register block reset, active low
   * - ``axi_awaddr``
     - in
     - 12
     - ctl_clk
     - Write address. Bits [11:2] select the register, bits [1:0] are ignored
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1
     - ctl_clk
     - Write address handshake
   * - ``axi_wdata``
     - in
     - 32
     - ctl_clk
     - Write data
   * - ``axi_wstrb``
     - in
     - 4
     - ctl_clk
     - Byte enables of ``axi_wdata``
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1
     - ctl_clk
     - Write data handshake
   * - ``axi_bresp``
     - out
     - 2
     - ctl_clk
     - 2'b00 OKAY, 2'b10 SLVERR
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1
     - ctl_clk
     - Write response handshake
   * - ``axi_araddr``
     - in
     - 12
     - ctl_clk
     - Read address, decoded as ``axi_awaddr``
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1
     - ctl_clk
     - Read address handshake
   * - ``axi_rdata``
     - out
     - 32
     - ctl_clk
     - Read data
   * - ``axi_rresp``
     - out
     - 2
     - ctl_clk
     - 2'b00 OKAY, 2'b10 SLVERR
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1
     - ctl_clk
     - Read data handshake
   * - ``ctl_phase``
     - out
     - 1
     - core_clk
     - High in exactly the core cycle that begins with a rising edge of
       ctl_clk. Low in shift mode
   * - ``rx_clk0..rx_clk3``
     - in
     - 1
     -
     - Recovered clock of SerDes p, 322.27 MHz
   * - ``rx_rst_n0..rx_rst_n3``
     - in
     - 1
     - async
     - Reset of partition p's rx domain, active low
   * - ``rx_data0..rx_data3``
     - in
     - 80
     - rx_clk<p>
     - SerDes word, five bit-interleaved PCS lanes
   * - ``host_data0..host_data9``
     - out
     - 66
     - core_clk
     - Block of host lane h, scrambled, valid with ``host_valid<h>``
   * - ``host_valid0..host_valid9``
     - out
     - 1
     - core_clk
     - One cycle per block sent
   * - ``host_credit0..host_credit9``
     - in
     - 1
     - core_clk
     - Each cycle high returns one credit to host lane h
   * - ``host_ready``
     - out
     - 1
     - core_clk
     - Low while the core domain is in reset and for 16 core cycles after
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode, 1 in scan shift. Every clock then comes from its
       pin and ctl_clk is core_clk
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, and test enable of every clock gate
   * - ``scan_in``
     - in
     - 11
     - per chain
     - Bit 2p+c is chain c of partition p (c = 0 on rx_clk<p>, c = 1 on
       core_clk). Bits 8 and 9 are top chains on core_clk, bit 10 the top
       chain on ctl_clk
   * - ``scan_out``
     - out
     - 11
     - per chain
     - Same assignment. The partition chains pass through, and the top's own
       chains read 0 until the flow stitches them

All outputs are driven from flops, except ``scan_out`` before stitching.

lane_rx ports
-------------

``lane_rx`` has one parameter, ``FIFO_DEPTH`` (even, 4 to 16, default 8),
which is never overridden at instantiation. Lane l of a 5-lane vector is bit l,
and of ``lane_block`` it is ``[66*l +: 66]``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``rx_clk``
     - in
     - 1
     -
     - Recovered SerDes clock
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - rx domain reset pin, synchronized inside
   * - ``rx_data``
     - in
     - 80
     - rx_clk
     - SerDes word
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset pin, synchronized inside
   * - ``lane_valid``
     - out
     - 5
     - core_clk
     - One cycle per block, from a flop
   * - ``lane_block``
     - out
     - 330
     - core_clk
     - Block of each lane, valid with ``lane_valid``
   * - ``lane_marker``
     - out
     - 5
     - core_clk
     - The block sits at a marker position, valid with ``lane_valid``
   * - ``lane_credit``
     - in
     - 5
     - core_clk
     - Each cycle high returns one credit to the lane
   * - ``cfg_lane_enable``
     - in
     - 5
     - core_clk
     - Lane enables, quasi-static, synchronized into rx_clk
   * - ``cfg_spacing``
     - in
     - 9
     - core_clk
     - Marker spacing in units of 64 blocks (4 to 256), quasi-static,
       synchronized into rx_clk
   * - ``sts_block_lock``
     - out
     - 5
     - core_clk
     - Block lock per lane, synchronized level
   * - ``sts_marker_lock``
     - out
     - 5
     - core_clk
     - Marker lock per lane, synchronized level
   * - ``sts_bip_error``
     - out
     - 5
     - core_clk
     - One-cycle pulse per failing marker
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - per chain
     - Chain 0 on rx_clk, chain 1 on core_clk. ``scan_out`` is 0 until
       stitched

A lane writes to its FIFO only the blocks received while it holds marker lock,
and the first block written after lock is a marker. A lane sends a block on
``lane_valid`` only while it holds a credit. Its credit count is 2 after a core
reset, drops by one for each block sent and rises by one for each
``lane_credit`` pulse. A pulse and a send in one cycle leave it unchanged.

A lane cannot stall its SerDes. A block that arrives while the lane FIFO holds
``FIFO_DEPTH`` blocks is dropped, and the blocks already in the FIFO leave in
order. The FIFO fills only while the core side stands still for longer than
it covers, for example with core_clk held for over 90 ns at depth 8.

core_clk must not stop for longer than the lane FIFO covers (about 90 ns at
FIFO_DEPTH 8) while a lane is enabled. After a longer stop a stream can lose
blocks and deliver rows assembled from different positions of its lanes until
its next marker row at most, where it stops with ALIGN_LOSS if they still
disagree. A BIP error whose marker arrives while core_clk is stopped may go
uncounted. A stop within this limit loses no block in the lane FIFOs, but
the blocks queued during it reach the deskew rings together, so after a stop
a stream whose lanes are skewed can overrun a ring, stop with ALIGN_LOSS and
restart on a later marker row. The readers work such a backlog off with their
spare capacity, which takes less than 1 us after a stop of 80 ns with ten
10G streams. Beside 40G octets a 10G stream can take several microseconds,
or keep its backlog until it restarts. The backlogs of stops that come before
it is worked off add up, and enough of them overrun a ring even when the
lanes are aligned.

With block and marker lock held and a credit available, a block leaves on
``lane_valid`` at most 6 rx_clk cycles plus 5 core_clk cycles after the rx_clk
edge that samples the last bit of that block on ``rx_data``.

The lock rules that decide when a lane carries traffic are these:

- Block lock is gained after 64 consecutive valid sync headers. While locked,
  16 invalid headers within one window of 64 headers lose it (IEEE Std
  802.3, Clause 49.2.13). Windows follow one another without overlap, so 16
  invalid headers that straddle two windows keep lock. While hunting, each slip moves the block boundary by one
  bit.
- Marker lock hunts for a valid MLG marker and locks when the block exactly S
  blocks later is a valid marker of the same lane number. While locked, every
  block at a marker position is flagged as a marker even if corrupted. Four
  consecutive marker positions without a valid marker of the locked lane
  number lose marker lock. Losing block lock loses marker lock.
- A lane that slips by whole blocks keeps marker lock until the fourth missed
  marker, and until then its streams carry rows misaligned by the slip.

Registers
---------

The registers sit on ctl_clk behind a 32-bit AXI4-Lite slave with a 12-bit
address. Offsets are byte addresses. Reset values under axi_aresetn apply to
RW fields. Status fields are core_clk state, which axi_aresetn leaves alone.
A core reset clears the other status fields. BLOCK_LOCK and MARKER_LOCK stay
live. Unlisted bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 10 14 36

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - [31:0]
     - 0x4D4C4701
     - Constant
   * - 0x004
     - CONTROL
     - RW
     - [1:0]
     - 0
     - Bit m set puts octet m in 40G mode
   * - 0x008
     - LANE_ENABLE
     - RW
     - [19:0]
     - 0xFFFFF
     - Enable per flat lane
   * - 0x00C
     - MARKER_SPACING
     - RW
     - [8:0]
     - 256
     - Marker spacing S in units of 64 blocks
   * - 0x010
     - HOST_ENABLE
     - RW
     - [9:0]
     - 0x3FF
     - Enable per host lane
   * - 0x014
     - BLOCK_LOCK
     - RO
     - [19:0]
     - live
     - Block lock per flat lane
   * - 0x018
     - MARKER_LOCK
     - RO
     - [19:0]
     - live
     - Marker lock per flat lane
   * - 0x01C
     - STREAM_ALIGNED
     - RO
     - [9:0]
     - 0
     - Stream running, per stream unit
   * - 0x020
     - ALIGN_LOSS
     - W1C
     - [9:0]
     - 0
     - Sticky, per stream unit: a running stream was stopped
   * - 0x024
     - BUFFER_ERROR
     - W1C
     - [9:0]
     - 0
     - Sticky, per host lane: a block was dropped
   * - 0x040 + 4f
     - LANE_MAP f
     - RO
     - [31], [4:0]
     - 0
     - Flat lane f: [4:0] logical lane last seen in a valid marker, [31] valid
   * - 0x100 + 4f
     - BIP_ERRORS f
     - clear on write
     - [15:0]
     - 0
     - Flat lane f: saturating count of BIP mismatches

Field rules:

- ``axi_wstrb`` applies to RW fields. A partial write merges the enabled bytes
  with the stored value first.
- MARKER_SPACING takes bits [8:0] of the merged value, then stores a value
  below 4 as 4 and above 256 as 256. S = 64 times the stored value.
- STREAM_ALIGNED bit s is high while stream unit s runs a stream. With octet m
  in 40G mode, bit 4m shows the 40G stream and bits 4m+1 to 4m+3 read 0.
- ALIGN_LOSS bit s is set when a running stream of unit s stops for one of
  these causes: a lane's skew beyond 60 blocks or a ring overrun, marker
  flags that disagree within one row, or the loss of marker lock on one of its
  lanes. A CONTROL change stops an octet's streams without setting it.
- BUFFER_ERROR: a host lane holds at most 128 blocks, queued and stored
  together. A block for a lane that holds 128, or whose write queue is full,
  is dropped and sets BUFFER_ERROR bit h.
- Writing 1 to an ALIGN_LOSS or BUFFER_ERROR bit clears it. The clear takes
  ``axi_wstrb`` into account. A set in the cycle of the clear leaves the bit
  set.
- LANE_MAP keeps the last logical lane seen, including after the lane loses
  lock. A core reset clears it.
- Any accepted write to BIP_ERRORS f clears that count, whatever the data and
  strobes. An error in the cycle of the clear leaves a count of 1. The count
  stops at 0xFFFF.
- A write to a read-only register is ignored and answered OKAY. A read or write
  at an offset not listed returns SLVERR, reads 0 and changes nothing.

AXI4-Lite protocol
------------------

The slave follows AXI4-Lite with at most one write and one read in flight.

- A write is accepted when ``axi_awvalid`` and ``axi_wvalid`` are both high and
  no write response is pending. The slave then raises ``axi_awready`` and
  ``axi_wready`` together for one cycle, on the ctl_clk edge that first
  samples both valids high, so the transfer completes on the next edge, the
  second after the valids were launched. Address and data are always taken
  together.
- ``axi_bvalid`` rises on the edge that accepts the write and holds until
  ``axi_bready``.
- A read is accepted in the same way on ``axi_arvalid`` alone, with
  ``axi_arready`` high for one cycle, raised on the ctl_clk edge that first
  samples ``axi_arvalid`` high with no read response pending, so the transfer
  completes on the next edge.
  ``axi_rvalid`` rises on the accepting edge and holds until ``axi_rready``.
- All ready and valid outputs are low while the ctl_clk domain is in reset.
- At power-up ``core_rst_n`` and ``axi_aresetn`` must be asserted together for
  at least 3 core cycles, which holds the divider and starts ctl_clk from a
  known phase. ctl_clk is stopped while both are asserted, so the AXI ready,
  valid and response outputs are undefined until the first rising edge of
  ctl_clk after the first of the two pins rises. They are low from that edge
  until the ctl_clk domain leaves reset.

A master on core_clk finds the ctl_clk edges from ``ctl_phase``. The core_clk
edges at which it samples ``ctl_phase`` low are the rising edges of ctl_clk.
It launches AXI inputs on those edges and samples AXI outputs on them.

A configuration write takes effect in the core_clk domain on the edge that
accepts it. After a CONTROL or HOST_ENABLE write, a host lane can still send
one block under the old setting, launched on the first core_clk edge after
the accepting edge. A clear of ALIGN_LOSS, BUFFER_ERROR or BIP_ERRORS crosses
as a toggle and acts exactly once, within two core cycles of acceptance, so a read
issued after the write response returns the cleared value unless a new event
has set it again.

Host lanes
----------

Each host lane sends a block on ``host_valid<h>`` and ``host_data<h>`` only
while it holds a credit. Output is not paced by the block. The host returns
one credit per cycle in which ``host_credit<h>`` is high.

- The credit count is 8 bits and saturates at 255, so the host must never have
  more than 255 credits outstanding.
- A credit pulse counts only in a cycle in which ``host_ready`` is high.
- ``host_ready`` is low while the core domain is in reset and for 16 core
  cycles after the synchronized reset ends, between 16 and 20 core cycles after
  ``core_rst_n`` rises. The credit count is 0 when ``host_ready`` rises.
- At power-up ``host_ready`` is undefined until the third ``core_clk`` edge
  after ``core_rst_n`` falls, because the reset reaches it through the
  synchronizer. The host must not grant credits before then.
- The host clears its own count of granted credits when ``host_ready`` falls
  and grants its full count again after it rises.
- To keep a stream flowing, the host must return credits at least at the far
  end's rate, 156.25 M blocks/s per host lane plus 100 ppm.

A host lane whose HOST_ENABLE bit is clear sends nothing, and blocks for it are
dropped without setting BUFFER_ERROR.

Configuration changes in mid-traffic
-------------------------------------

RW fields can be written at any time. The outcome of each change is:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Outcome
   * - CONTROL bit m
     - Octet m's streams stop without ALIGN_LOSS. Its stream units, their
       queues and the elastic buffers of host lanes 4m to 4m+3 are reset, and
       blocks held there are lost. The octet realigns in the new mode on the
       next markers. Other octets and host lanes 8 and 9 are unaffected.
   * - LANE_ENABLE bit f cleared
     - Flat lane f is held in reset and loses block and marker lock. A stream
       using it stops with ALIGN_LOSS and stays stopped.
   * - LANE_ENABLE bit f set
     - The lane leaves reset once its clock gate has been open for 4 rx_clk
       cycles, relocks, and its streams realign on fresh markers.
   * - MARKER_SPACING changed
     - Once the new value has been stable for 3 rx_clk cycles, every lane
       loses marker lock, so every running stream stops with ALIGN_LOSS. The
       lanes relock at the new spacing and all streams realign. Writing the
       stored value again changes nothing.
   * - HOST_ENABLE bit h cleared
     - Host lane h's elastic buffer and read side are held in reset with their
       clock gate closed, and in 10G mode so is stream unit h, which stops its
       stream without ALIGN_LOSS. Blocks for the lane are dropped without
       BUFFER_ERROR. A 40G stream keeps running while any host lane of its
       octet is enabled. The lane's credit count is kept, and credit pulses
       still count.
   * - HOST_ENABLE bit h set
     - The unit and read side leave reset once their gate has been open for
       4 core cycles. A 10G stream restarts on a marker row recorded after it
       stopped, and so does a 40G octet whose four bits were all clear, with
       its new cadence.

After any stop, the blocks between the stop and the restart are not delivered.
With core_clk within the limit given under lane_rx ports and a line that slips
by no whole block (lock rules), no block is ever delivered twice or out of
stream order.

Resets against traffic
----------------------

What each reset does to its own domain is listed in doc/plan.rst (Resets).
Every reset pin is asynchronous and active low, and is synchronized by two
flops in the domain that uses it. At the ports, with traffic running:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset alone
     - During the reset
     - After it ends
   * - ``core_rst_n``
     - ``host_valid`` and ``host_ready`` go low. Blocks in the partition FIFOs,
       the deskew rings, the stream units and the elastic buffers are dropped.
       STREAM_ALIGNED, ALIGN_LOSS, BUFFER_ERROR, LANE_MAP and BIP_ERRORS clear.
       RW registers, ctl_clk and AXI keep working, and the partitions keep
       block and marker lock.
     - Streams start on markers recorded after the reset. A credit pulse in
       the first cycle with ``host_ready`` high counts.
   * - ``axi_aresetn``
     - AXI ready and valid outputs are low, and a response in flight is
       dropped. RW fields return to their reset values, with the outcomes of
       the table above where a value changes. Status, counters and traffic
       are otherwise unaffected, and ``host_ready`` stays high.
     - The ctl_clk domain leaves reset 8 core cycles after the synchronized
       pin rises. A transfer presented from the first cycle is accepted then.
   * - ``rx_rst_n<p>``
     - Flat lanes 5p to 5p+4 lose block and marker lock, and their FIFOs are
       flushed. Streams using them stop with ALIGN_LOSS. Other streams, the
       core side and AXI are unaffected.
     - The lanes relock, and their streams restart only on markers recorded
       after relock on every lane of the stream.
   * - ``core_rst_n`` and ``axi_aresetn`` together
     - ctl_clk stops, low, while both are asserted.
     - In either order of release, or together, the register block sees its
       reset on at least 4 ctl_clk edges before it accepts a transfer.

Each reset pin must be held low for at least 4 cycles of the clock that
samples it. rx_clk<p> must be running while ``rx_rst_n<p>`` is low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Four staged writes (lanes 4k to 4k+3) and two readers on deskew bank k
       in one cycle
     - The bank takes one access a cycle. A staged write that has waited 8 or
       more cycles wins, by round robin among such writes. Otherwise a read
       wins. Otherwise a staged write wins, by round robin. The two readers
       never choose the same bank in one cycle, nor a bank that a waiting
       write has claimed, which is known from a register before they choose.
       A losing write waits in its lane's 2-entry staging buffer, and the
       lane's credit returns only when the entry leaves.
   * - A read and a write of one ring entry
     - An entry is read only after its write has been issued. A write that
       would overwrite an unread entry, or take a lane's unread count past 62,
       stops the stream with ALIGN_LOSS instead.
   * - Marker flags that disagree within one row of a stream
     - The stream stops with ALIGN_LOSS and realigns on the next markers.
   * - A read and a write of one register accepted in the same ctl_clk cycle
     - The read returns the value from before the write.
   * - A sticky bit set by its event in the cycle of its W1C clear
     - The bit stays set.
   * - A BIP error in the cycle of the BIP_ERRORS clear
     - The count is 1.
   * - A second write (or read) while a response is pending
     - It is not accepted until the pending response has been taken.
   * - A ``host_credit`` pulse and a send in one cycle
     - The credit count is unchanged, so no credit is lost or gained. At 255
       a pulse without a send leaves 255.
   * - A ``lane_credit`` pulse and a send in one cycle
     - The lane's credit count is unchanged.
   * - ``host_credit`` pulses around a core reset
     - Pulses while ``host_ready`` is low are ignored. The count is 0 when
       ``host_ready`` rises, and a pulse in that first cycle counts.
   * - Two blocks in one cycle for one elastic pair (40G mode, host lanes 4m
       and 4m+1, or 4m+2 and 4m+3)
     - The pair's memory takes one access a cycle. Each host lane has a
       3-entry write queue, and queued writes win over reads. Both blocks are
       kept in order. A block is dropped only as the BUFFER_ERROR field rule
       says.
   * - A new block for a host lane while older blocks are queued, stored or
       being read
     - The block goes straight to the host register (write-through) only when
       the lane has nothing queued, stored or in the read pipeline and holds
       an unspent credit. Otherwise it is queued behind the older blocks, so
       no block overtakes another.
   * - A full elastic buffer
     - The incoming block is dropped and BUFFER_ERROR is set (field rules).
   * - A lane skewed beyond 60 blocks (768 ns) from the others of its stream
     - The stream may not start, or it stops with ALIGN_LOSS and retries on
       the next markers. Other streams are unaffected.
   * - A leading lane relocks after its rx reset while a lagging lane of the
       same stream still holds an old marker
     - A recorded marker expires once its lane has written 62 further blocks.
       A stream starts only when every lane of it is mapped, holds marker lock
       and holds an unexpired marker, so it never starts 64 blocks off.
   * - ``rx_rst_n<p>`` and ``core_rst_n`` together, released in any order
     - The FIFOs are empty afterwards and no block from before either reset is
       sent.
