Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainties,
from placement estimates unless the stage says otherwise. Runs that reached
signoff give signoff's own figures, from extracted parasitics. Hold is the worst
of both corners. Overflow and DRC count only from global and detailed
routing on, so they read "-" before that.

===  ============  ==================  ========  ==========  =========  ========  ===  ===========================  ======================
Run  Level         Stage reached       WNS (ns)  TNS (ns)    Hold (ns)  Overflow  DRC  Area                         Record
===  ============  ==================  ========  ==========  =========  ========  ===  ===========================  ======================
r01  lane_rx       detailed placement  +0.220    0           +0.020     -         -    3,630 um2, 24,165 cells      r01_lane_rx_place.rst
r02  callisto_mlg  detailed placement  -0.163    -448.7      -0.234     -         -    50,432 um2, 107,618 cells    r02_top_place.rst
r03  callisto_mlg  synthesis, stopped  -         -           -          -         -    90,361 cells at synthesis    r04_top_place.rst
r04  callisto_mlg  detailed placement  +0.0175   0           -0.235     -         -    47,571 um2, 88,733 cells     r04_top_place.rst
r05  lane_rx       GDS, signoff        +0.157    0           +0.014     0         0    4,198 um2, 30,136 cells      r05_lane_rx_route.rst
r06  lane_rx       GDS, signoff pass   +0.169    0           +0.018     0         0    4,196 um2, 30,130 cells      r06_lane_rx_signoff.rst
r07  callisto_mlg  global route        -0.285    -28.0       -0.310     0         -    91,009 cells at synthesis    r07_top_tree.rst
r08  callisto_mlg  GDS, signoff        -0.071    -4.797      -0.070     0         0    48,671 um2, 111,280 insts    r08_top_route.rst
r09  callisto_mlg  GDS, signoff        -0.021    -0.109      +0.0004    0         0    49,018 um2, 113,438 insts    r09_top_route.rst
r10  callisto_mlg  global route        -0.002    -           +0.010     0         -    r08's placement              r10_top_grt.rst
r11  callisto_mlg  clock tree          -         -           -          -         -    82,989 cells at synthesis    r11_top_tree.rst
r11  lane_rx       GDS, signoff pass   +0.169    0           +0.018     0         0    4,196 um2, 30,130 cells      r11_top_tree.rst
r12  callisto_mlg  GDS, signoff        -0.012    -0.033      -0.0004    0         0    48,444 um2, 99,194 cells     r12_top_route.rst
r13  lane_rx       GDS, signoff pass   +0.169    0           +0.018     0         0    4,196 um2, 30,130 cells      r13_rebuild.rst
r13  callisto_mlg  global route        +0.010    -           +0.010     0         -    as r12 to the global routes  r13_rebuild.rst
r14  callisto_mlg  GDS, signoff        -0.020    -0.241      -0.0019    0         0    48,589 um2, 101,731 cells    r14_top_route.rst
r15  callisto_mlg  ECO, stopped        -         -           -          -         -    54 cells added, 29 resized   r15_top_eco.rst
r16  lane_rx       GDS, signoff pass   +0.169    0           +0.018     0         0    4,196 um2, 30,130 cells      r16_rebuild.rst
r16  callisto_mlg  global route        +0.0046   -           +0.010     0         -    as r14 to the global routes  r16_rebuild.rst
r17  callisto_mlg  GDS, timing ECO     -0.126    -15.418     -0.0008    0         0    54 cells added, 29 resized   r17_top_eco.rst
r18  lane_rx       timing ECO trial    +0.170    0           +0.0189    0         0    243 cells added (forced)     r18_eco_estimates.rst
r18  callisto_mlg  GDS, timing ECO     +0.0001   0           +0.0033    0         0    50 cells added, 28 resized   r18_eco_estimates.rst
r19  lane_rx       GDS, signoff pass   +0.169    0           +0.018     0         0    4,196 um2, 30,130 cells      r19_slew_buffer.rst
r19  callisto_mlg  GDS, timing ECO     -0.0011   -0.0011     +0.0031    0         0    51 cells added, 28 resized   r19_slew_buffer.rst
r20  lane_rx       signoff pass        +0.169    0           +0.018     0         0    4,196 um2, 30,130 cells      r20_one_piece.rst
r20  callisto_mlg  GDS, timing ECO     -0.00001  -0.00001    -          0         0    51 cells added, 37 resized   r20_one_piece.rst
r21  lane_rx       signoff pass        +0.169    0           +0.018     0         0    4,196 um2, 30,130 cells      r21_threshold_swap.rst
r21  callisto_mlg  GDS, ECO, faulty    +0.0056   0           +0.0035    0         -    and 3 cells swapped          r21_threshold_swap.rst
r22  lane_rx       release pass        +0.169    0           +0.018     0         0    4,196 um2, 30,130 cells      r22_swap_apart.rst
r22  callisto_mlg  GDS, release pass   +0.0056   0           +0.0035    0         0    51 added, 37 resized, 3 Vt   r22_swap_apart.rst
r23  lane_rx       GDS, signoff pass   +0.169    0           +0.018     0         0    4,196 um2, 30,130 cells      r23_clean_checkout.rst
r23  callisto_mlg  GDS, signoff pass   +0.0056   0           +0.0035    0         0    as r22, clean checkout       r23_clean_checkout.rst
r24  lane_rx       GDS, release pass   +0.169    0           +0.018     0         0    4,196 um2, 30,130 cells      r24_start_rule.rst
r24  callisto_mlg  global route        -0.0002   -           +0.0086    0         -    detailed routing, stopped    r24_start_rule.rst
r25  callisto_mlg  GDS, ECO round 1    +0.0064   0           -0.0052    0         0    39 added, 15 resized         r24_start_rule.rst
r25  callisto_mlg  GDS, release pass   +0.0106   0           +0.0042    0         0    and 23 added, 3 resized      r24_start_rule.rst
===  ============  ==================  ========  ==========  =========  ========  ===  ===========================  ======================

Hold before a clock tree is built is only a guide to where hold work will be
needed. r07's and r10's global-route figures are the flow's, with both
corners in one session. Cells are placed logic cells without taps.

r17's ECO figures and r18's lane_rx trial are OpenROAD's on the ECO's
extraction, not signoff's; the trial forced its repairs with a 21 ps hold
margin. r18's top row is signoff's whole run on the ECO's database (1 pin
over the slew limit), and so is r19's (no pin over; setup misses on 1
endpoint). r20's top run was stopped before it printed its figures: its
slack check failed on setup alone (hold passed, its figure unread), and
routing and drc had not reported. r21's top database had its wires rewritten by the ECO's
extraction: its routing and drc checks fail on thousands of rule
violations and its lvs on 32 missing wires, so its DRC column reads "-".
r22's top row is signoff's whole and release runs on the ECO's database
(SIGNOFF PASS), whose drc ran the deck on the 145 of the die's 722 windows
that signoff draws; its lane_rx row is the release run on r19's lane_rx
layout.

r23 is ``make signoff`` in one piece from a clean checkout: its rows are
signoff's whole runs in that target.

r24's lane_rx row is signoff's whole run on the rebuild beside r24 and r25,
and its release run at commit 8ea8007 (SIGNOFF PASS).
r24's top was stopped in detailed routing; its row gives the global routes
after their repair. r25's first top row gives the first ECO round's own figures
after its local route, from its extraction; hold misses on 9 scan inputs.
Its second is signoff's whole and release runs on the second round's
database at commit 8ea8007 (SIGNOFF PASS, release 1.2); two earlier whole
runs on it failed levels alone, the first on lane_rx's report from before the
RTL change and the second while lane_rx's new run had emptied its folder.
