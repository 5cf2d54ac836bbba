r11: callisto_mlg clock tree restructured, judged at the tree step
==================================================================

r09 routed with core_clk at 623.2 ps against 590 and a spread of 113.6 ps
over its registers and SRAM pins against 100, and ctl_clk at 421.3 ps
against 420. r11 changed the tree's structure and judged it at the tree
step, with the own insertion check on estimated parasitics
(``scripts/own_checks.py callisto_mlg --stage cts --only clock_insertion``).
It was not routed, since the deskew change (6d6919d) reset the top's
synthesis and placement. r12 takes the same flow on the new RTL.

Cause
-----

The latest r09 sinks were the registers behind stream unit 0's clock gate.
Their clock path, at SS from the routed database::

    clock_trunk_4/Y       (BUFx12)    51.3  208.5   fifth trunk repeater, middle of the die
    clock_branch_3_3/Y    (BUFx12)    38.8  367.9   three branch levels
    .../u_icg/GCLK        (ICGx1)     73.8  441.7   gate 67 um north of the trunk
    clkbuf_0 ... leaf     4 levels   164.8  606.5   tree builder, 1,133 registers

Each trunk stage took about 40 ps for 45 um, nearly all of it the BUFx12's
own delay, so the five stages to the middle of the die cost 208 ps. Grouped
by their root, the sinks spread from 477 ps (the host lane gates, 237
registers each, whose trees are a level shallower than a tap's) to 584 ps
(stream unit 0, midway latencies).

Changes
-------

- Trunk repeaters at steps of at most 95 um instead of 60, which takes two
  stages out. The trunk now reaches the middle of the die in 166 ps.
- ctl_clk's root delay cut from five BUFx4 to three, so that ctl_clk keeps
  its place about 130 ps ahead of the core_clk registers.
- r11a put the gates of at most 300 registers on their tap's net. The tree
  builder then split each such tap's registers onto a tree of their own, a
  level deeper, and those taps and their gates came out late.
- r11 instead feeds each gate of at most 500 registers through a BUFx12 of
  its own beside it, on the branch net. Only the two 40G-capable stream
  units (1,133 registers) take the branch net directly.
- The insertion script reports the ctl_clk divider's clock pin on a line of
  its own, held to the 590 ps limit but out of core_clk's skew group.

r11a ran on r08's placed database. r11 was synthesized and placed afresh from
commit 32c3dc3 (the RTL before the deskew change), and placed at a core_clk
WNS of +36.3 ps.

Results
-------

=====================================  =============  ==============  ==============
Figure, SS                             r09, routed    r11a, tree      r11, tree
=====================================  =============  ==============  ==============
core_clk insertion                     623.2 ps       576.5 ps        559.4 ps
core_clk skew, registers and SRAM      113.6 ps       117.0 ps        84.9 ps
ctl_clk divider clock pin              33.7 ps        36.4 ps         36.4 ps
ctl_clk insertion                      421.3 ps       358.6 ps        378.7 ps
rx_clk insertion / skew                240.4 / 30.3   243.1 / 30.3    243.1 / 30.3
=====================================  =============  ==============  ==============

At FF, r11 gives core_clk 366.8 ps with 74.2 ps of skew and ctl_clk 211.5 ps.
The tree-step figures are on placement estimates, so routing will add to
them; r09 had no tree-step figure of its own to compare with.

lane_rx rebuilt
---------------

The reset bound of both levels now counts from the pin (an input delay of 0
with no reference pin), so lane_rx was rebuilt from its RTL with its new
constraints and went through a whole ``signoff run`` again, with the locked
die area goal now in its limits. The routed netlist and the three Liberty
views came out byte for byte as r06's, since the bound only relaxed paths
that already passed. ::

    PASS  goals        2 of 2 items passed
    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS lane_rx: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +169.3 ps and hold +17.7 ps, die 6,702.6 um^2 against the 6,710 um^2
goal. runs/signoff.csv holds its figures. The release bars then passed on
the same layout (``signoff run signoff/lane_rx.toml --release``)::

    SIGNOFF PASS lane_rx: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
