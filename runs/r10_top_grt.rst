r10: callisto_mlg with test_mode buffered, to global routing
============================================================

r10 tried the first item of r09's Next list on r08's placed database: the
tree step lifts ``test_mode``'s case analysis as well as ``scan_en``'s for
``repair_design`` and sets it back at once, and the repair on the global
routes runs ``repair_design`` ahead of the timing repair (post_cts.tcl,
post_grt.tcl). The run went from the placed database to global routing in a
work folder of its own at 4 threads, not the level's pinned 8, since r09's
signoff run held the other cores; it stops there. Detailed routing, its
signoff run and the own checks are still to come.

Tree and global routing
-----------------------

::

    [INFO RSZ-0038] Inserted 767 buffers in 2 nets.
    [INFO FLW-0844] post_cts: scan_en port net from 15868 to 16 loads, test_mode port net 1 loads
    [INFO RSZ-0094] Found 452 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 4286 hold buffers.
    [INFO RSZ-0032] Inserted 3890 hold buffers.
    [INFO GRT-0018] Total wirelength: 908695 um
    [INFO FLW-0846] post_grt: before repair, setup -50.4 ps, hold -15.3 ps
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
    [INFO RSZ-0094] Found 92 endpoints with setup violations.
    [INFO FLW-0847] post_grt: after repair, setup -2.1 ps, hold 9.8 ps

No layer overflowed (M2 35.54%, M3 32.50%, M4 26.14%, M5 10.73%, M6
20.22%, M7 0.70%). The tree step took 22 min 37 s and global routing with
its repair 44 min.

==================================================  ==========  ==========
Figure, global-route database                       r09         r10
==================================================  ==========  ==========
Flow's setup after the repair on the global routes  -7.6 ps     -2.1 ps
Flow's hold after that repair                       +6.9 ps     +9.8 ps
Loads on the test_mode port net                     7           1
Slew misses, SS alone, placement estimates          11          0
==================================================  ==========  ==========

The slew figures are from a session with the slow corner alone on each
5_1_grt database (``report_check_types -max_slew -violators`` on placement
estimates). r09's eleven were all on ``test_mode``'s net, up to 2.09 ns. The
slack figures are the flow's, both corners in one session.
