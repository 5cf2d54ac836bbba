r12: callisto_mlg on the shorter deskew, routed with the new tree
=================================================================

r12 took the top from the RTL of commit 6d6919d (the deskew two cycles
shorter) through the whole flow at the level's 8 threads, with the flow and
constraints of commit 06bb0e1: the tree of r11, the reset bound counted from
the pin, slew and load repaired to 80% of the limits, and the SRAM's setup
and hold checks grown by 10%. lane_rx is r11's, whose netlist and views equal
r06's. The flow ran in the r12 variant and was then made the base variant.

Flow
----

::

    synthesis          82,001 cells, buffers and ties aside (82,989 before the deskew change)
    placement          core_clk WNS -8.2 ps on ideal clocks (ctl_clk register fields into deskew control)
    [INFO FLW-0834] clock_tree: 8 taps, 20 clock gates (18 through a feed buffer), 4 partition pins, 7467 leaf sinks, 29 nets for the tree builder
    [INFO FLW-0844] post_cts: scan_en port net from 15441 to 1 loads, test_mode port net 1 loads
    [INFO FLW-0846] post_grt: before repair, setup -77.9 ps, hold -13.3 ps
    [INFO RSZ-0034] Found 20 slew violations.
    [INFO FLW-0847] post_grt: after repair, setup -4.8 ps, hold 10.0 ps
    [INFO GRT-0018] Total wirelength: 884033 um
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Global routing had no overflow (M2 34.8%, M3 30.7%, M4 25.3%). Detailed
routing reached 0 violations after 8 iterations in 88.5 minutes, with
709,901 um of wire. Constraint checks on 6_final give 0 failures in both
modes. The placed setup miss was a ctl_clk path, which the built tree's
earlier ctl_clk removes.

Sign-off
--------

``signoff run`` ran on r12 in three parts (``--only``): every layout, logic
and timing check in one, lvs and drc in a second, and gatesim and rtl in a
third. The function checks (lock, design, bench, coverage, mutants) run in CI
on the same RTL. No single whole run has been made on r12. ::

    OPEN  slack        33 of 36 items passed
      fail setup/func/SS: -0.011864 ns, u_deskew.u_reader.row_start[6] to u_deskew.u_control.stop_lanes_q[14]; 5 of 32133 endpoints miss, by 0.03324 ns in all
      fail hold/func/FF: -0.000443 ns, u_stream_output.g_lane[6].u_host.host_data[13] to u_stream_output.g_unit[4].u_unit.out_block[200]/SI; 2 of 32065 endpoints miss
    OPEN  electrical   11 of 13 items passed
      fail slew/func/SS: 2 pins over; worst place11065/Y 0.328 ns, place11063/Y 0.3232 ns (at most 0.32)

The other checks of that run::

    PASS  size         82001 cells (at most 1.245e+05), buffers and ties aside; 83000 planned
    PASS  placement, grid, structure, equiv, crossings, macros, power, parasitics, corners,
          routing, exceptions, clocks, constrained, sdc, levels
    PASS  ir           1.332 % VDD, 1.098 % VSS (at most 2.5)
          goals        die_area_um2 69192 (at most 69200); no bench figure in this run
    SIGNOFF FAIL callisto_mlg (not signed off): 17 passed; failed: lvs, goals; open: slack, electrical

lvs failed there only because the flow's finish step had not yet written
the GDS. The other two parts::

    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed (the deck on 145 of the die's 722 windows)
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          6 of 6 items passed

The goals item failed because a run without the bench measures no
throughput figure; CI measures it (1.5606). The power at the workload is
165.2 mW at TT.

The setup misses are deskew reader-to-control paths of about 950 ps, which
carry three hold buffers (about 100 ps) that the tree step put on their D
pins for a shorter path to the same flops. The hold misses are under 1 ps on
two scan inputs. Both classes are what the timing ECO is for, and it has not
run on the top, since it reroutes every net (about 90 minutes here).

Own checks
----------

=================================  ==============================  ==============================
Check                              r09                             r12
=================================  ==============================  ==============================
Flat setup, SS                     -121.8 ps (core_rst_n), 21 ep.  -11.9 ps, 5 endpoints
Flat hold, FF                      +0.4 ps                         -0.4 ps, 2 endpoints
core_rst_n into u_lane3, flat      -121.8 ps                       +330.4 ps
core_clk insertion / skew, SS      623.2 / 113.6 ps                561.1 / 69.5 ps
core_clk insertion / skew, FF      389.2 / 78.9 ps                 367.4 / 62.6 ps
ctl_clk divider clock pin, SS      33.7 ps                         36.7 ps
ctl_clk insertion, SS / FF         421.3 / 235.3 ps                325.9 / 179.9 ps
rx_clk insertion / skew, SS        240.4 / 30.3 ps                 240.4 / 30.3 ps
Gray buses, spread / delay         46.0 / 146.9 ps                 46.0 / 146.9 ps
SLVT share, top                    9.9%                            7.7%
Utilization, channels              42.8%; 10.2, 10.6, 10.2 um      42.1%; 10.2, 10.6, 10.2 um
Scan shift, 11 chains              pass                            pass, 8,172 cycles
Reset simulation, lanes on / off   pass / pass                     pass / pass
Slew over 320 ps, SS (signoff)     36 pins, worst 1.50 ns          2 pins, worst 0.328 ns
Setup, SS (signoff)                -20.7 ps, 15 endpoints          -11.9 ps, 5 endpoints
=================================  ==============================  ==============================

Flat timing and signoff agree on setup, since the reset bound now counts
from the pin. The flat hold misses are other endpoints than signoff's
(elastic pair 2's SRAM output and write registers into stream unit 4 and its
queue), by the same 0.4 ps. The Gray-bus figures come from the partitions'
own wiring, which r12 did not change.

The hand-off views, pin orders and Gray-bus report were written from r12
(``make handoff``), and the workload run passed at zero delay on r12's
routed netlists (``make gate-workload``, figure 1.5606, 640 s to build and 19 s to
simulate; top netlist SHA-1 55b4d78d, lane_rx fa0a47b5).

Next
----

- The timing ECO on r12 (``make callisto_mlg-eco``) for the last 11.9 ps of
  setup, the 0.4 ps of hold and the two slew pins, then the whole
  ``signoff run`` and ``--release`` on the eco variant.
- The 40G stream units' idle and marker insertion against the 14-cycle
  budget (design review row 17).
