First clock trees
=================

``make cts`` builds both clock trees on the placed design, reads the constraints again with
propagated clocks, repairs setup and then hold at the slow and fast corners, and makes a
global route. ``make clock-check`` then measures insertion delay and skew of every ``clk``
sink, SRAM clock pins included, at each corner on the global route's parasitics, and fails
over 3.0 ns of insertion, 0.6 ns of skew or an SRAM clock more than 0.2 ns ahead of the
registers' mean. Skew is counted as the latest late arrival minus the earliest early one,
with the 5% derates and no pessimism removal. The script failed as it should on a tree built
with a 150 um buffer distance (7.44 ns insertion) and on a limit set below the measured
figure.

Two runs
--------

The first run was on the placement of 7b08b7b's netlist, and the second on that of
8fa8077, whose RTL differs only in the missing-estimate count.

======================================== ================= =================
Figure                                   7b08b7b           8fa8077
======================================== ================= =================
clk insertion, slow / fast               2.62 / 1.28 ns    2.59 / 1.25 ns
clk skew, slow / fast                    0.52 / 0.28 ns    0.67 / 0.31 ns
SRAM clock furthest ahead, slow          0.10 ns           0.26 ns
setup WNS at global route, slow / fast   +0.73 / +2.62 ns  +0.41 / +2.60 ns
hold WNS at global route, slow / fast    +0.15 / +0.06 ns  +0.13 / +0.05 ns
hold cells, share of cell area           0.47%             0.44%
gcell edges over adjusted capacity       1,767             2,128 (no edge short of real tracks)
======================================== ================= =================

The second run fails the check: skew is 0.67 ns at the slow corner, and the clocks of two
antenna buffers come 0.26 and 0.24 ns ahead of the registers' mean::

  FAIL slow u_sample_writer.g_buffer[0].u_buffer.u_macro/B_CLK 0.260 ns ahead, over 0.2 ns
  FAIL slow u_sample_writer.g_buffer[1].u_buffer.u_macro/B_CLK 0.240 ns ahead, over 0.2 ns
  FAIL slow skew 0.666 ns over 0.6 ns

The same script gave 0.52 ns on the first placement, so the tree as set up has no margin,
and a small change of placement moves it past the limit. The tree builder's report shows
why: about 1.0 to 1.2 ns of the insertion lies inside the lanes' gated trees, because each
lane's 476 flip-flops spread over 600 to 1,000 um, and the clock reaches the gates 1.6 ns
before the last register. The designed trunk of the architecture (buffers from the
southwest pin to the sinks' centroid on Metal4 and Metal5) was tried and gave 2.35 to
2.57 ns and 220 ps of skew at the tree step, no better than the tree builder's own trunk,
so it is not used yet.

Next: place each lane and the code history as a compact group, give the antenna buffers'
clock pins their own balanced branch, and measure again on extracted parasitics after
detailed routing. Detailed routing, the GDS and the whole sign-off were not run.
