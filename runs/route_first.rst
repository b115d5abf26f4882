First routed layout
===================

This is the first layout of the whole design taken to a GDS, on the frozen RTL. It was built
by ``make signoff`` in a clean checkout of commit 0a49b72, at 8 threads; the same stages on the
working copy before it gave the same figures.

Clock trees
-----------

The tree of the first clock-tree run (runs/cts_first.rst) spread the arrivals over 0.42 ns at
global route, and 0.67 ns with the 5% derates, because the tree builder was allowed 0.25 ns of
skew. Bounded to 0.15 ns, it spends 0.3 ns more insertion and spreads the arrivals over
0.26 ns on the routed wires. An SRAM clock pin more than 0.1 ns ahead of the register mean now
gets a delay buffer. The first version of that step read every clock pin of a cell that
``clk`` reaches, and put twelve buffers on the antenna buffers' ``fe_clk`` write clocks; it now
reads each pin's own clocks, and on this layout no SRAM clock needs a buffer.

``make clock-check`` on the routed DEF and its extracted parasitics:

============================== ================== ==================
Figure                         slow corner        fast corner
============================== ================== ==================
clk insertion                  2.620 ns           1.183 ns
clk skew (derates, no removal) 0.542 ns           0.235 ns
late arrivals spread over      0.262 ns           0.096 ns
SRAM clock furthest ahead      none ahead         none ahead
clock network pins, worst slew 32,976, 0.215 ns   32,976, 0.096 ns
============================== ================== ==================

The slews are the same in ``func`` and ``shift``. The script failed as it should when run
with limits of 0.5 ns of skew and 0.2 ns of slew::

  FAIL slow func slew 0.215 ns at g_lane[3].u_lane_gate.u_gate/GCLK, over 0.2 ns
  FAIL slow func slew 0.215 ns at clkbuf_0__000361_/A, over 0.2 ns
  FAIL slow skew 0.542 ns over 0.5 ns

Routing
-------

The routing stage puts a diode beside each SRAM input and beside each gate that an SRAM
output drives (700 diodes), routes globally with the adjustments of the settings, repairs
antennas, routes in detail on Metal1 to Metal5, repairs setup and hold on extracted wires
(margins 0.05 and 0.03 ns), and places fill cells without decap. The detailed route ended with
no violation, no antenna violation and no wiring fault. Wire length is 10.57 m, 1.24 million
vias. The router's own extraction gave setup +0.066 ns at the slow corner and hold +0.049 ns
at the fast one. ``make gds`` streamed the GDS with KLayout; the kit's SRAM layouts hold some
empty array cells, which the merge is allowed to leave empty.

Own checks on the routed layout
-------------------------------

================== ======================================================== =============================
Check              Result                                                   Seen to fail
================== ======================================================== =============================
clock-check        pass (above)                                             on limits of 0.5 ns and 0.2 ns
hold-share         3,073 hold cells, 29,896 um2, 1.13% of 2.63 mm2          on a limit of 0.3%
layout-check       pass: outline 1.5001, start utilization 53.0%, macro     on a DEF whose die was made
                   edges and orientations, pins, TopMetal1 supply pins,     100 um wider (ratio 1.5495,
                   eight chains, signals on Metal1 to Metal5                76 pins off their edge)
scan-shift         8 chains (3,094 or 3,095 flip-flops on clk, 59 on        self-test: a cut chain fails
                   fe_clk), 6,254 shifts, no mismatch, no unknown           the trace and the flush
gate-reset         control outputs never unknown after both resets,         self-test: an unreset output
                   rst_n alone and fe_rst_n alone                           flop, an unknown reset
================== ======================================================== =============================

The hold-share script counts the cells that hold repair names ``hold``, which also takes in
the scan paths' hold cells; the clock-tree stage's own count of cells added by hold repair
was lower (0.79% after the tree). The layout check's reading of a routed DEF's nets was
mended in this step: it had taken wire points for connections.

Strict antenna deck
-------------------

The kit's antenna deck passes most faults at an SRAM's pins, since it counts a driver that only a
higher metal joins. A stricter copy of it, made at run time as the sign-off's notes on IHP show
(outside the repository), was run with KLayout on the GDS of this first routed layout: 31 rule
categories, no marker, in 51 minutes. On the GDS of the final layout (6695229) it also found no
marker, in 56 minutes.

Layout of the changed RTL
-------------------------

The RTL change of 66af7dd (the RTL changes record) adds 24 flip-flops to the symbol unit. On its
layout the clock check measured 2.504 ns of insertion and 0.461 ns of skew at the slow corner
(1.132 / 0.215 ns fast), and the router's extraction gave setup +0.469 ns and hold +0.036 ns.
``signoff run --only slack,electrical,clocks,structure`` then passed slack but failed electrical:
18 pins over the 1.5 ns slew limit, the worst 2.06 ns at the clock gates' scan enables of lanes 0
to 5, behind one sg13g2_buf_1. The first layout had passed the same check by chance: the
constraints hold scan_en and test_mode at 0, so the flow's repair never looked at their nets.
Commit 6695229 repairs those nets with the case analysis lifted, once on the placement's estimate
(198 buffers for 196 fanout violations) and once on the extracted wires (15 buffers on 8 nets).
