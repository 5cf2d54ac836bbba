Workload run: four SerDes at one offset, 600 ns of skew, spacing 512
====================================================================

The workload run of the top testbench (``+test=workload``) loads all twenty
PCS lanes from four rx clocks at one common offset from core_clk, each with
its own phase, with up to 600 ns of skew between lanes and the marker spacing
set to 512 blocks by register. It measures the deskew throughput over a
steady window and checks every block on every host lane. It passed on the
RTL of commit 661f815 and, at zero delay, on the synthesized netlists of that
RTL. It also passed on the RTL of the earlier commit 0089ce4 and on its
synthesized and routed netlists, before the deskew was made two cycles
shorter. ``git status --short rtl/`` showed no uncommitted change at either
commit.

The testbench is that of commit 661f815, which prints the run settings and
the per-lane counts below (SHA-1 91c48c70). The runs on the earlier RTL used
the same file, or the same file before the changes to the latency and 40G
realignment runs (SHA-1 93899a07), and those changes do not touch this run.

Settings
--------

- core_clk runs at 1.000 ns. All four rx clocks run at 3.10272 ns, 100 ppm
  above 322.265625 MHz, the rate of 25.78125 Gb/s over 80 bits. The runs in
  the tables below were made at 3.1027 ns, the period of the constraints,
  which is 106.5 ppm above that rate. At 3.10272 ns the RTL run printed the
  same figure, window count and per-lane counts (``signoff --only bench``,
  all twelve runs passing).
- Each rx clock's first rising edge is drawn from the bench's fixed
  generator, in 1 ps steps within one period. core_clk first rises at 0.5 ns.
- The logical-to-flat lane map is shuffled. Each flat lane starts behind the
  earliest by a skew drawn from 0 to 3094 PCS-lane bits. One lane of
  partitions 0 and 1 is held at 0 and one lane of partitions 2 and 3 at 3094
  bits (599.98 ns).
- All resets are released together, and the first AXI transfer writes 8 to
  MARKER_SPACING (512 blocks). The transmitter sends a marker row every 512
  rows.
- Each host lane returns one credit every 5 core cycles, with at most 16
  outstanding.

==========  ===========  ==========  ======================
Clock       Period (ns)  Offset      First rising edge (ns)
==========  ===========  ==========  ======================
core_clk    1.0000       reference   0.500
rx_clk0     3.10272      +100.0 ppm  2.864
rx_clk1     3.10272      +100.0 ppm  1.152
rx_clk2     3.10272      +100.0 ppm  2.683
rx_clk3     3.10272      +100.0 ppm  2.330
==========  ===========  ==========  ======================

=========  =========  ============  ===========  =========
Flat lane  Partition  Logical lane  Skew (bits)  Skew (ns)
=========  =========  ============  ===========  =========
0          0          14            1640         318.03
1          0          12            2960         574.00
2          0          1             1619         313.95
3          0          10            99           19.20
4          0          3             2155         417.89
5          1          2             1188         230.38
6          1          19            1377         267.03
7          1          5             2463         477.62
8          1          8             1461         283.32
9          1          0             0            0.00
10         2          13            2316         449.12
11         2          7             922          178.79
12         2          16            1653         320.55
13         2          18            1832         355.26
14         2          11            1260         244.34
15         3          15            2707         524.94
16         3          17            667          129.34
17         3          9             3094         599.98
18         3          6             2811         545.11
19         3          4             2957         573.42
=========  =========  ============  ===========  =========

The throughput window starts 1 us after all ten streams have started and
lasts 10.5 us. The figure is the number of source blocks delivered on all
host lanes (MLG markers and inserted idles excluded) per ns. After the
figure the run goes on to the partition's own rules (core resets against a
marker row, lane recovery, header error bursts), where streams restart by
design.

Every non-idle source block carries its stream, epoch and index. The checker
fails on a skipped index (a lost block), an index at or below the last one
accepted (a duplicated or reordered block), a block of another stream or
epoch, an unknown block, a delivered MLG marker, and an idle count outside
its bound. At the end of the window the run reads block and marker lock,
STREAM_ALIGNED (0x3FF), ALIGN_LOSS and BUFFER_ERROR (0), the lane map and the
twenty BIP counts (0).

Results
-------

The bench's lines on the RTL of 661f815::

    FIGURE deskew_gblocks_per_s 1.5606
    [22327.000 ns] 16386 source blocks in 10500.0 ns
    [22327.000 ns] host lane 0: 1640 source blocks in the window, 1325 blocks checked in order, 1 stream starts
    ...
    slot 0: 2277 blocks matched, 2 restarts, 3224 host blocks, 40G BIP checked 0, 0 line errors
    ...
    BENCH PASS

The throughput is 1.5606 G blocks/s against the required 1.555. At this
offset the source blocks arrive at 1.5596 G blocks/s, and the window's edges
account for the difference. No block was lost, duplicated or reordered on
any host lane.

=====================================  ==========  =============  =======  =====  ==========
Run                                    Throughput  Source blocks  Verdict  Build  Simulation
                                                   in the window           (s)    (s)
=====================================  ==========  =============  =======  =====  ==========
661f815 RTL                            1.5606      16,386         PASS     181    3
661f815 RTL, ``signoff --only bench``  1.5606      16,386         PASS     \-     \-
661f815 synthesized netlists           1.5606      16,386         PASS     524    15
0089ce4 RTL                            1.5604      16,384         PASS     215    3
0089ce4 synthesized netlists           1.5604      16,384         PASS     575    15
Routed netlists (r09 top, r06          1.5604      16,384         PASS     593    18
lane_rx), RTL of 0089ce4
Routed netlists (r12 top, r11          1.5606      16,386         PASS     640    19
lane_rx), RTL of 6d6919d, +100 ppm
Routed netlists (r14 top, r11          1.5606      16,386         PASS     688    20
lane_rx), RTL of 1afb35c, +100 ppm
Routed netlists (r18 top after the     1.5606      16,386         PASS     355    13
timing ECO, r18 lane_rx), +100 ppm
Routed netlists (r19 top after the     1.5606      16,386         PASS     365    18
timing ECO, r19 lane_rx), +100 ppm
Routed netlists (r22 top after the     1.5606      16,386         PASS     320    11
timing ECO, r19 lane_rx), +100 ppm
Routed netlists (r23 top, built from   1.5606      16,386         PASS     347    11
a clean checkout), +100 ppm
Routed netlists (r25 top after two     1.5606      16,386         PASS     385    12
ECO rounds, r24 lane_rx), +100 ppm
=====================================  ==========  =============  =======  =====  ==========

``signoff run signoff/callisto_mlg.toml --only bench`` passed all twelve runs
on the RTL of 661f815 (19 of 19 items) in 89 s. Runs on the same RTL print
the same lines, whether on the RTL or a netlist. The shorter deskew of
661f815 delivers two more source blocks in the window and moves the per-lane
counts by at most two, since every block leaves two core cycles earlier.

The table is from the runs on 661f815. The three columns after the host lane
are read at the end of the window, and the last three at the end of the run.
The bench's start count includes the first start, so in the whole run each
stream restarted once or twice after the core resets and the lane recovery.

=========  ==============  ===============  ======  ==============  ======  ===========
Host lane  Source blocks   Blocks checked   Starts  Blocks checked  Starts  Host blocks
           in the window   in order                 in order                sent
=========  ==============  ===============  ======  ==============  ======  ===========
0          1,640           1,325            1       2,277           2       3,224
1          1,640           1,277            1       2,213           2       3,190
2          1,638           1,276            1       2,898           3       4,128
3          1,639           1,262            1       2,220           2       3,151
4          1,638           1,260            1       2,164           2       3,134
5          1,638           1,327            1       2,287           3       3,258
6          1,638           1,273            1       2,910           3       4,128
7          1,639           1,278            1       2,190           2       3,157
8          1,638           1,313            1       2,232           2       3,222
9          1,638           1,327            1       2,254           2       3,210
Total      16,386          12,918           10      23,645          23      33,802
=========  ==============  ===============  ======  ==============  ======  ===========

Netlists
--------

tests/workload/run_gate_workload.py builds the same testbench around two
netlists with Verilator 5.046 (``--binary --timing``, 4 threads). The
combinational cells take the ASAP7 platform models, with LVT and SLVT cells
mapped onto the RVT models of the same function. The scan flops and clock
gates take the models in tests/scan/scan_cells.v, and the SRAM takes
tb/models/fakeram7_256x34.v. Every flop starts from a random value (seed 1).
The script copies the netlists before it reads them, prints their SHA-1, and
fails unless the bench prints its figure and ends with BENCH PASS.

=============  ==============================================  ========================================
Level          Netlist                                         SHA-1
=============  ==============================================  ========================================
callisto_mlg   r12/1_synth.v, synthesized from 661f815         0e9dc85dca912307dc42901633943dc5b5ff41ff
callisto_mlg   base/1_synth.v, synthesized from 0089ce4        1f16646a65df535e6ecfa6b7672eb45a72331c33
lane_rx        base/1_synth.v, the same RTL at both commits    c35d71010d4abcce18b74400b4a56fd6d153efec
callisto_mlg   base/6_final.v of r09                           a33f0b0a4cc9030dedeb35447bdd1085eb82fe4d
lane_rx        base/6_final.v of r06                           fa0a47b51e3d5f9357f85a8bddeb958fc2795ce0
=============  ==============================================  ========================================

The netlists are those under build/LEVEL/results/asap7/LEVEL/ at the time of
the runs. Both base/1_synth.v files had been rewritten shortly before by synthesis runs on the RTL of
0089ce4, so they need not be the ones that r09 and r06 started from.

A gate-level run takes about 10 minutes, nearly all of it in Verilator's
compile of the 12 MB top netlist. The routed netlists carry the stitched scan
chains, which the bench holds with ``test_mode`` and ``scan_en`` at 0.

The script fails on a bad netlist. With ``lane_block[100]`` and
``lane_block[101]`` exchanged in a copy of the synthesized lane_rx netlist,
which swaps two payload bits of flat lanes 1, 6, 11 and 16::

    BENCH FAIL at 10489.000 ns: slot 9: unknown block 240004a110bc07aa2 after index 1183
    FIGURE deskew_gblocks_per_s 1.4034
    BENCH FAIL: 12148 errors in run workload
    GATE WORKLOAD FAIL: the bench did not pass, see .../gate_broken/run.log

What was not run
----------------

- The gate-level runs on the synthesized netlists were made at 3.1027 ns
  (+106.5 ppm), before the bench moved to +100 ppm, and were not repeated.
- One draw of the phases and skews, one offset and one random start of the
  netlists' flops were run. No run has the rx clocks below the nominal rate.
  The RTL runs start from zeros, and the RTL figure does not change with
  random starts (seeds 1 and 2 on 0089ce4, seeds 1, 2 and 5 on 661f815).
- The routed netlists of r12 (RTL of 6d6919d) ran with the bench at +100 ppm
  (``make gate-workload``, top SHA-1 55b4d78d457c9ff901a34ae9246750eeef6c1746).
  Those of r14 (RTL of 1afb35c) ran with the bench of that commit (top SHA-1
  355c3bd2e2a8a93605304c2e83e368900f11825e, lane_rx fa0a47b5 as before). On
  each host lane 1,260 to 1,327 blocks were checked in order, with one
  stream start. The top of r18 after the timing ECO (RTL of 1afb35c, top
  SHA-1 0e1f47a4758a72de63c26ca922c48318c295902c, lane_rx fa0a47b5) ran with
  the bench of commit 6cb74c1 and checked 1,260 to 1,327 blocks per host lane,
  on a faster machine.
  The top of r19 after the timing ECO with its slew buffer (RTL of 1afb35c,
  top SHA-1 6f12f5bff1f230076a937e8812acf6b840f83191, lane_rx fa0a47b5) ran
  with the bench of commit 1d94e6a (SHA-1 e3b0ad74) and checked 1,260 to
  1,327 blocks in order per host lane, with one stream start each.
  The top of r22 after the timing ECO with its threshold swaps (RTL of
  1afb35c, top SHA-1 d2dc1c24ce518a8d13ec645abf0e932f8be597b4, lane_rx
  fa0a47b5) ran with the bench of commit 8e6217a (SHA-1 e3b0ad74, the same
  bench) and checked 1,260 to 1,327 blocks in order per host lane, with one
  stream start each, beside the own checks and the hand-off.
  r23 rebuilt both levels from a clean checkout of commit 1edbacc with
  ``make signoff``, and its netlists have r22's top SHA-1 (d2dc1c24) and
  r19's lane_rx SHA-1 (fa0a47b5). ``make gate-workload TOP_VARIANT=eco`` in
  that checkout (bench SHA-1 e3b0ad74) checked 1,260 to 1,327 blocks in order
  per host lane, with one stream start each, and printed 1.5606.
  r25's top after its two ECO rounds (RTL of 4bada88, top SHA-1
  9e30896899, lane_rx fa0a47b5) ran with the bench of commit 1434d4c (SHA-1
  671ffa9c) and printed 1.5606. Its window lines give 1,260 to 1,327 blocks
  checked in order per host lane, with one stream start each, and its
  end-of-run lines 2,164 to 2,910 blocks matched with 2 or 3 starts; both
  sets equal the window and end-of-run columns of the table above, host lane
  by host lane.
- The netlists were simulated at zero delay only, with no timing annotation.
