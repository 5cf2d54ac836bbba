r15: timing ECO on the routed r14 top, stopped
==============================================

r15 ran ``make callisto_mlg-eco`` of commit 7a2e6f8 on r14's routed top at
8 threads. It was the first run of the ECO stage on the top and the first
with its clock gate step. It did not finish. The machine it ran on was shut
down during the second local route, and the build folder went with it, so
r15 left no database, and its figures below are those its log gave while it
ran.

Repairs
-------

OpenROAD's figures on the extracted wires of r14, before any change, were
setup -24.6 ps at SS over 35 endpoints and hold -1.9 ps over 7. The clock
gate step found one gate over its 580 ps limit, stream unit 0's, with 1,219
registers behind it. With an ICGx2 in its place and 10 of the 49 buffers
inside its tree made BUFx12f, its registers came at 577.5 ps at SS instead
of 620.9 ps, as in the trial on the same database.

The repairs then ran on the clocks as changed. repair_design added 3
buffers and resized 1 cell for 5 slew violations. Setup repair brought the
worst slack to +3.4 ps with 18 cells resized and 1 buffer, and hold repair
added 27 buffers over 102 endpoints. In all 54 cells were added and 29
resized, and 193 nets lost their wires.

=============================================  ==============  ==============
Routed top, OpenROAD on extracted wires        before ECO      after repair
=============================================  ==============  ==============
Setup, worst (SS)                              -24.6 ps, 35    +3.4 ps
Hold, worst                                    -1.9 ps, 7      not read
core_clk, stream unit 0 registers (SS)         620.9 ps        577.5 ps
Cells added, resized                           -               54, 29
=============================================  ==============  ==============

The "after repair" figures are the repair's own, on the wires of r14 with the
new cells' nets estimated. No figure was taken on the rerouted database.

Local route
-----------

Pin access took about 11 minutes and the first pass had reached 40% of its
clips, at 34 GB, when the router stopped with DRT-1231: the pin
``u_deskew.g_bank[3].u_bank.capture_block_q[0]$_DFFE_PP_/SE`` had no access
point. The stage took that pin's net off and started the second local route.

The pin belongs to a scan flop that the ECO did not touch, on an 18-pin net
that kept its wires. It is the same pin on which an earlier trial of the
stage on r14 had stopped, so the failure repeats on the same database. The
second local route, with that net's wires taken off as well, was 20% into
its first pass when the run ended.

What r15 shows
--------------

- The clock gate step works on the routed top as in the trial, and the
  repairs after it reach positive setup slack with few changes.
- The local route can stop on an untouched pin whatever the change, and each
  retry costs pin access and a first pass again (about 40 minutes). Three
  such stops would lead to the whole reroute, about 130 minutes more. This
  must be understood and fixed before the stage runs again.

Not run on r15
--------------

The rest of the local route, the report and GDS steps of the eco variant,
``signoff run`` and the own checks on an ECO database.
