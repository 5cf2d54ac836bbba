Callisto-MLG design review
==========================

The plan was reviewed against the requirements before design work began. Each
finding was worked through as a concrete failing case, and the plan was fixed
before the RTL was written. Rows 11 to 14 were found on a second reading of
the fixed plan and are fixed in the specification (doc/plan.rst and
doc/interface.rst). Rows 17 to 19 come from a review of the deskew latency
change, by a reviewer who read only the requirements and the changed plan.
The fix of row 17, a change to the 40G stream unit, had a review of its own
before it landed.

The last column names the test or run that covers each row. Bench runs are the
top testbench's ``+test=NAME`` runs. The insertion and skew script, the
four-state reset simulation, the Gray-bus report and the run records come with
the first full pass through the flow and are named here as planned. Every
bench run named here passes on the current RTL, and the Murphi models pass
under ``make model``. Flow results are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Deskew banks starve the readers. With writes winning and the four
       SerDes in phase, all five banks write in the same 4 of every 12.8
       cycles. The readers then move at most 17.6 of 20 blocks a period
       (1.375 G blocks/s) and a ring overflows.
     - high
     - Reads win. A staged write waits in the ingress buffer, and one that has
       waited 8 cycles takes the bank.
     - Bench ``inphase`` (throughput at 1.555 or more), bench ``workload``,
       model/murphi/bank_pipeline.m
   * - 2
     - At spacing 16384 and rx at +100 ppm, a 10G stream arrives 39 ppm and a
       40G stream 100 ppm over a fixed 156.25 M blocks/s output. With idle
       insertion only, an elastic buffer overflows within 8 to 21 ms.
     - high
     - Output is not paced. Idles are inserted by count (one per removed MLG
       marker less one per regenerated 40G marker), the host credits at the
       nominal rate plus 100 ppm, and MARKER_SPACING stops at 16384 blocks.
     - Idle count checks in benches ``workload`` and ``mode40g``. A run at
       spacing 16384 does not fit the bench's time limit and is not covered
       by the bench.
   * - 3
     - At FIFO depth 12 a binary-wrapped Gray pointer changes three bits on the
       wrap (11100 to 00000), and a read side sampling during the change can
       read a stale entry.
     - high
     - Even depth, with pointers stepping through the middle 2 x FIFO_DEPTH
       codes of the reflected Gray code, so every step changes one bit.
     - tests/run_fifo_test.sh (depths 6 and 12, one bit per step), Gray-bus
       report (planned)
   * - 4
     - Gated logic misses its synchronous reset. With octet 0 in 40G, units 1
       to 3 are gated through a core reset, and unit 1 sends a pre-reset block
       when the octet returns to 10G. A disabled rx lane keeps its state
       through rx_rst_n.
     - high
     - Gates are forced open during their domain's reset and during a flush.
       The rx enable is synchronized into rx_clk. A disabled lane or unit
       stays in reset until its gate has been open 4 cycles.
     - Bench ``gated``, four-state reset simulation with lanes gated from
       power-up (planned)
   * - 5
     - The host has 3 unspent credits when core_rst_n pulses. A counter reset
       to 0 deadlocks the lane, and one reset to the full grant overflows the
       host's buffer. Pulses just after reset are lost unseen.
     - high
     - ``host_ready`` is low during core reset and 16 cycles after. The host
       clears its count when it falls and grants its full count after it
       rises. Pulses while it is low are ignored.
     - Bench ``resets`` (core reset with credits outstanding, a credit in the
       first cycle with ``host_ready`` high)
   * - 6
     - Clearing a write pointer from 6 to 0 on rx_rst_n changes two Gray bits,
       so the read side can read entry 6 again. A literal reading of the exit
       rule also holds every FIFO in flush after core_rst_n alone.
     - medium
     - Request and acknowledge flush handshake. A side in reset freezes its
       pointer until the acknowledge, and leaves reset once its reset has
       ended and the acknowledge has been seen.
     - Bench ``resets`` (each reset alone in mid-traffic),
       tests/run_fifo_test.sh (each side reset alone)
   * - 7
     - A single-port SRAM with registered inputs and output needs 4 cycles
       from write to read data. The first block then takes 14 or 15 cycles and
       the last block of a 40G row more.
     - medium
     - Elastic write-through when the lane's buffer is empty, 40G blocks two
       a cycle. The deskew banks drive their macros from the bank's read
       stage and a write grant decided a cycle ahead, with no wrapper input
       register. First block 10 cycles, last of a 40G row 14 behind an
       inserted idle.
     - Bench ``latency`` measures every block of a 10G pair and a 40G row
       and fails above 14
   * - 8
     - The top's cell sub-estimates summed to 19,200, not 17,000, and up to
       about 440 hold buffers a pair come at placement.
     - medium
     - Sub-estimates restated to sum to 17,000. Placed cells are tracked
       against synthesized cells.
     - Run records r01, r02 and r04 in runs/. The top's own logic came to
       82,989 cells at its first full synthesis, and its size is now set
       at 83,000 from that figure (82,001 after the deskew change)
   * - 9
     - The core_clk estimate ignored distance. The east partition pin is about
       316 um and the north-east host registers about 450 um from the west
       pin, which with a gate and derate came near 590 ps.
     - medium
     - Repeated BUFx12 trunk on M6 and M7 with a double-width rule, an
       estimate of 450 to 490 ps from the distances, gated branches tapped one
       level early.
     - Trial tree on the first placed top (r02: 1263 ps with the stock
       builder and no trunk, so the trunk is required), and the insertion
       and skew script after every clock tree run (planned)
   * - 10
     - The divider stops with the core reset. If axi_aresetn is released
       together with core_rst_n, the ctl_clk reset synchronizer sees no edge
       while reset is asserted and the register block starts unknown.
     - medium
     - The ctl_clk domain reset is a core_clk flop that stays asserted for 8
       core cycles after the synchronized axi_aresetn rises, and the divider
       runs whenever either reset is released (see row 11).
     - Four-state reset simulation with both resets released in one cycle
       (planned), bench ``resets`` (axi_aresetn pulsed inside a core reset)
   * - 11
     - The first fix for row 10 still stopped ctl_clk during any core reset.
       The ctl_clk reset synchronizer then saw no edge while the reset was
       asserted, so with synchronous resets the register block was never
       reset, and an AXI transfer in flight at the core reset could hang.
     - high
     - The divider is held only while both synchronized resets are asserted.
       core_rst_n alone leaves ctl_clk, the register block and AXI running,
       and only axi_aresetn resets the register block.
     - Bench ``resets`` (core reset alone with an AXI access, an access in the
       first ctl_clk cycle after each reset), bench ``regs``
   * - 12
     - Starting a stream on marker lock alone can misalign it by 64 blocks.
       After a leader lane's rx reset, its fresh marker and a lagging lane's
       old marker land on the same ring address, so the stream starts one
       ring period off.
     - high
     - A recorded marker expires after 62 further writes of its lane. A stream
       starts only when every lane holds an unexpired marker, is mapped and
       has marker lock.
     - Bench ``resets`` (10G pair across partitions, leader 47 blocks ahead,
       leader's rx_rst_n pulsed), model/murphi/lane_order.m (variant without
       expiry)
   * - 13
     - The elastic write-through lets a new block overtake one still being
       read from the SRAM, when the buffer looks empty but a read is in
       flight.
     - high
     - Write-through only when the host lane has nothing queued, stored or in
       the read pipeline, and holds an unspent credit.
     - Bench ``stall`` (one block stored, two credits arrive, the next block
       must not overtake it)
   * - 14
     - In 40G mode two blocks in one cycle can go to one single-port elastic
       pair (host lanes 4m and 4m+1, or 4m+2 and 4m+3), and one is lost.
     - high
     - A 3-entry write queue per host lane. Queued writes win over reads.
     - Bench ``mode40g`` (credits held back on host lanes 0 and 1)
   * - 15
     - At power-up ctl_clk is stopped while both reset pins are held, so the
       octet mode register, which sampled CONTROL during core reset, stayed
       unknown in a four-state simulation of the RTL, and so did
       ``host_valid0..7``. The AXI outputs are unknown until ctl_clk restarts.
     - medium
     - The octet mode register is cleared to 10G by the core reset, and a 40G
       setting then counts as a mode change. The interface states that both
       reset pins are asserted together at power-up and that the AXI outputs
       are undefined until the first ctl_clk edge after release.
     - Four-state reset simulation of the RTL and of the synthesized and
       routed netlists (tests/reset_sim)
   * - 16
     - A 40G stream that restarts after realignment keeps its marker cadence,
       so its first output row need not be a marker row. The specification
       says the first row after a stream starts is a marker row, and leaves
       open whether a restart is a start.
     - medium
     - The specification says that a restart is not a start. The cadence
       counts blocks sent and runs on across a restart, since a row out of
       cadence would cost the host its marker lock. Only a core reset, a
       mode change or disabling the octet starts a new cadence. The RTL
       already did this.
     - bench ``mode40g``: the spacing and BIP of the first row after a
       realignment, and a fresh row after a core reset
   * - 17
     - The deskew latency change leaves 40G rows with insertion over budget.
       An idle in the first slot of a cycle goes out alone in the next
       cycle, a regenerated marker row takes two cycles, and eight removed
       MLG markers can put eight idles into one row. The last block of a
       40G row then leaves 14 to 16 cycles after cycle 0 with one insertion
       or a marker row, and 25 with eight idles.
     - high
     - An inserted idle takes the next free slot instead of a cycle of its
       own. In 40G mode the seven blocks after an idle that caused an
       insertion cause none, so a row carries at most one inserted idle and
       the rest of the debt waits for later idles. Each host lane sends its
       marker in the cycle after its last block of the row, beside the data,
       with a BIP that already includes that block. The last block of a 40G
       row then leaves at 14 at worst. At spacings below 16384 the debt is
       paid only as fast as the stream carries idles 8 blocks apart, which
       the plan states under Rate.
     - Bench ``latency``, with partition phases that keep the octet's shared
       banks free of write waits, which the run counts: every block of a
       40G row at 10 to 14 cycles, with rows that carry an inserted idle,
       eight idles, seven idles ahead of one block or a regenerated marker
       row (the earlier stream unit gives 15 to 17). The 40G checker fails
       on two insertions less than 8 blocks apart. Bench ``mode40g`` covers
       the marker spacing and BIP.
   * - 18
     - The macro's setup and hold come from its typical view, but the SDC
       derated only its delays, so its checks were taken as they are at
       every corner. The deskew macro inputs now come through a select.
     - low
     - The SDC grows the macro's setup and hold checks by 10% in both
       analyses.
     - signoff ``slack`` and the own flat timing, from r12 on
   * - 19
     - The plan still said that every memory wrapper registers its inputs
       and that the pair channel holds the wrapper's registers, which no
       longer holds for the deskew pairs.
     - low
     - Restated for both kinds of pair in Floorplan and in Cells and
       threshold voltage.
     - Review only
