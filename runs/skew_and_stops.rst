Skew limit and core_clk stops on release 1.2's RTL
==================================================

Two statements of the specification were not true of release 1.2: that a
stream whose lanes are up to 61 blocks apart starts and runs, and that a
core_clk stop within the lane FIFO's cover (then given as about 100 ns at
FIFO_DEPTH 8) loses nothing. The RTL is not changed. doc/plan.rst (Memories)
now gives a skew limit of 60 blocks (768 ns), and doc/interface.rst (lane_rx
ports, Field rules and Where requests meet) and doc/integration.rst (Clocks,
Status) give the FIFO's cover as about 90 ns and the outcome of stops within
it.

Runs
----

The runs used a copy of the project testbench, kept outside the project, on
the RTL of release 1.2 (``git diff`` of rtl/ against commit bef0352 empty),
built with Verilator 5.046. The copy adds one run and monitors of the
design's state, and nothing else changes:

- The run brings every lane and host lane up from power-up with CONTROL = 0
  (ten 10G streams), shuffles the logical-to-flat lane map, waits until every
  stream has started and then checks every block on every host lane for 60 us
  in the skew runs and for 20 us from the last stop in the stop runs. Odd
  seeds set MARKER_SPACING to 8, even seeds to 4. Seeds 2, 3, 6, 7 and so on
  put all four rx clocks at one phase, the others draw each phase. All four
  rx clocks run at one offset drawn from -100 to +100 ppm.
- In the skew runs one lane of each stream, drawn at random, has no skew and
  the other lags it by the given number of bits, so the ten leading lanes are
  on one bit position. In the stop runs either every lane lags by 0 to 66
  bits (nearly aligned) or the streams are skewed in the same way, and
  core_clk is held low for the given time after a falling edge. The first
  stop begins 400 ns after every stream has started, and each further stop
  begins one period after the one before.
- The monitors print every lane FIFO write that finds the FIFO full, and every
  stream stop in the deskew control with its cause (marker flags, ring
  overrun, marker lock) and the unread count of each of its lanes. In traced
  runs they also print the unread counts every 100 ns.

A run passes when the bench finds no fault and ALIGN_LOSS and BUFFER_ERROR
read 0 at the end. The tables count the runs in which the monitors printed
at least one FIFO drop or ring overrun.

Skew under bank contention
--------------------------

=======================  ====  ======  ==================  ====================
Lag                      Runs  Passed  Runs with overruns  Runs with FIFO drops
=======================  ====  ======  ==================  ====================
61 blocks (4026 bits)    320   297     23                  0
60.5 blocks (3993 bits)  320   318     2                   0
60 blocks (3960 bits)    320   320     0                   0
=======================  ====  ======  ==================  ====================

Every failing run stopped on an overrun of a leading lane, with the other
lane of its stream holding 1 or 2 unread entries, for example::

    [10698.500 ns] PROBE STOP unit 7 flags 0 overrun 01000 lock 00000 config 0
        lane 3 unread 1 grant 0 taken 0 age 0
        lane 12 unread 62 grant 1 taken 0 age 61

The lagging lane (3) has just written its marker and the stream has started,
with its leading lane (12) holding 62 unread entries. That lane's next write
came before the stream's first row had started, so the overrun guard fired.
In 20 of the 23 failing runs at 61 blocks one stream stopped once, at the
first marker row, before the last of the ten streams had started, and ran
clean after its restart. In the other 3 (seeds 197, 285 and 292) one stream
stopped 9 to 11 times in the run, mostly at other times than the first
marker row, and in seed 285 it delivered only 634 blocks in 60 us. Each
stopped stream set its ALIGN_LOSS bit, restarted on a later marker row and
lost the blocks in between. Both failing runs at 60.5 blocks stopped one
stream once, at the first marker row.

A lane 61 blocks ahead leaves one block time, less the difference between
the partitions' latencies, for its row to start, and the bank writes and
reads of the ten streams arriving together can take longer. At 60.5 blocks
the margin is half a block time longer and 2 of 320 runs still failed. At 60
blocks none of 320 did, so the skew limit is 60 blocks.

core_clk stops
--------------

===============  ========================  =====================  =======  =======  ==========  ========
Lanes            Stops                     Period                 Runs     Passed   FIFO drops  Overruns
===============  ========================  =====================  =======  =======  ==========  ========
nearly aligned   1 of 88, 90, 92 or 93 ns  -                      16 each  16 each  0           0
nearly aligned   1 of 94 ns                -                      16       1        15          0
nearly aligned   1 of 96 ns                -                      16       0        16          0
59 blocks apart  1 of 20 ns                -                      16       15       0           1
59 blocks apart  1 of 50 ns                -                      16       0        0           16
31 blocks apart  1 of 80 ns                -                      16       16       0           0
47 blocks apart  8 of 75 ns                400 ns                 16       0        0           16
31 blocks apart  8 of 80 ns                400 ns                 16       0        0           16
31 blocks apart  8 of 80 ns                600 ns                 16       5        0           11
31 blocks apart  8 of 80 ns                800 ns                 16       14       0           2
31 blocks apart  8 of 80 ns                1000, 1500 or 2000 ns  16 each  16 each  0           0
nearly aligned   8 of 80 ns                400 ns                 16       15       0           1
nearly aligned   8 of 80 ns                600 or 1000 ns         16 each  16 each  0           0
nearly aligned   32 of 80 ns               400 ns                 16       0        0           16
nearly aligned   32 of 80 ns               600 ns                 16       12       0           4
nearly aligned   32 of 80 ns               800 or 1000 ns         16 each  16 each  0           0
nearly aligned   32 of 40 ns               400 ns                 16       16       0           0
===============  ========================  =====================  =======  =======  ==========  ========

A stop of 94 ns or more fills the lane FIFOs, which then drop blocks::

    [8027.198 ns] PROBE DROP partition 2 lane 4
    [8027.198 ns] PROBE DROP partition 3 lane 1
    BENCH FAIL at 8111.000 ns: slot 0: unknown block 00d2533ae577442ad after index 841

The streams then delivered rows assembled from different positions of their
lanes until the next marker row, where those whose marker flags disagreed
stopped with ALIGN_LOSS. A stop of 93 ns or less dropped nothing, so the
FIFO covers about 90 ns at depth 8.

Within that cover, the blocks queued during a stop reach the rings together
and the leading lane of a skewed stream writes its backlog before the rows
that free its ring have started. With lanes 59 blocks apart one stop of
50 ns overran a ring in every run, and one of 20 ns in 1 of 16. Every such
stream stopped with ALIGN_LOSS and restarted on a later marker row. The bench
found one unrecognised block at each such restart, which it accepts only at a
restart it expects, and no duplicated, stale or reordered block.

The readers work a backlog off with their spare capacity. A second set of
traced runs (seeds 1 to 32 in each mode, one stop of 80 ns, lanes within 1
block) timed it from the start of the stop to the first 100 ns window after
which no lane held more than one entry above its count before the stop:

============================  ====  ====================  =====================================
Streams                       Runs  Worked off within     Slower
============================  ====  ====================  =====================================
ten 10G                       32    623 to 873 ns         none
two 40G, 10G streams 8 and 9  32    515 to 1165 ns in 28  1815, 3965, 6415 ns, and not in 40 us
============================  ====  ====================  =====================================

With ten 10G streams the backlog of one stop of 80 ns is worked off in less
than 1 us, and stops of 80 ns every 1000 ns or more did not add up in any
run. In the one failing run with eight 80 ns stops every 400 ns (seed 5),
each stop added 6 to 9 entries to both lanes of stream 5 and none was worked
off before the next, so they reached the overrun limit at the seventh stop.

40G octets
----------

The same run with CONTROL = 3 puts both octets in 40G mode beside 10G streams
8 and 9. In each octet the eight lanes draw their skews from 0 to the given
spread, with one lane at 0 and one at the spread, and streams 8 and 9 have
one lane at 0 and the other at the spread. The last column gives the runs
with an overrun and the streams that overran:

====================  ===========  =======  ====  ======  ===================
Lanes of each stream  Stops        Period   Runs  Passed  Overruns
====================  ===========  =======  ====  ======  ===================
over 61 blocks        none         -        320   304     16, stream 9
over 60 blocks        none         -        320   320     0
over 40 blocks        1 of 92 ns   -        16    16      0
over 40 blocks        8 of 92 ns   400 ns   16    0       16, 40G and 9
over 40 blocks        8 of 92 ns   1000 ns  16    11      5, stream 9
over 40 blocks        8 of 92 ns   1500 ns  16    13      3, stream 9
over 40 blocks        8 of 92 ns   2000 ns  16    14      2, stream 9
over 40 blocks        8 of 92 ns   3000 ns  16    14      2, stream 9
within 1 block        32 of 80 ns  1000 ns  16    12      4, stream 9
within 1 block        32 of 80 ns  1500 ns  16    13      3, stream 9
within 1 block        32 of 80 ns  2000 ns  16    13      3, stream 9
====================  ===========  =======  ====  ======  ===================

No 40G stream overran at 61 blocks, and no FIFO dropped a block in any of
these runs. With stops every 400 ns both 40G streams overran in some runs,
and every other overrun was on stream 9. In seed 14, one stop of 80 ns left
both of its lanes 7 or 8 entries above their count before the stop for the
remaining 40 us of the run, while the readers delivered the arrival rate of
1.56 blocks a cycle, below their 2 a cycle. Each further stop adds to that
count, and stops as far as 3000 ns apart still overran its ring in some
runs. Stream 9 is the one 10G stream served by the
reader that also takes the second block of each 40G pair. Why the readers
gave it no more than its arrival rate in these lane maps and clock offsets
was not traced in the RTL.

The same stops with ten 10G streams 40 blocks apart:

====================  ==========  =======  ====  ======  ========
Lanes of each stream  Stops       Period   Runs  Passed  Overruns
====================  ==========  =======  ====  ======  ========
40 blocks apart       8 of 92 ns  1000 ns  16    13      3
40 blocks apart       8 of 92 ns  2000 ns  16    16      0
====================  ==========  =======  ====  ======  ========

Not run
-------

- The cause of stream 9's slow or absent working off of a backlog beside 40G
  octets. The readers' arbitration and credits were not traced.
- The gate-level netlists. Every run was on the RTL.
- The runs are not project tests, and the copy of the testbench is not kept.
  The bench's skew run still starts a 10G pair 61 blocks apart, beside
  lanes within 16 blocks of each other, and passes.
