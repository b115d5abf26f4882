Derivative floorplans
=====================

These are the layouts tried for the compact derivative, ``pic_compact``: the frozen RTL 1.1
in a 2800.80 x 1867.32 um die (62.6% start utilization), closed at stepping B's limits. Each
was built by ``make gds LAYOUT=pic_compact`` (or a copy of its settings in a scratch build
folder) on the netlist that synthesis gives for release 1.1, and judged first at global
placement and global route. The bar of the plan is no overflow and at most 1,478 gcell edges
over the router's adjusted capacity, the main design's count at its first placement. The
router counts those edges after each global route, and ``scripts/congestion_map.py`` maps the
listed ones in bins of the die. Release 1.1's own layout reads 670, 1,260 and 3,654 such edges
at its placement, tree and routing stages, all with free tracks.

Floorplan 1: the main design's scripts on the small die
-------------------------------------------------------

The floorplan script placed the macros from the smaller core as before, with the residual
banks' column centred on the east edge and no stepping-B rooms. The placement density of 0.72
was raised by the placer to 0.76 at the second global placement (the cells took 0.75 of its
free area by then). The placer put the code history and the lanes' tap multiplexers in a tight
block in the north-east, under the code RAM and beside the top of the east column, at the full
density:

.. code-block:: text

   2212 edges over the adjusted capacity at placement (1909 listed), in 200 um bins:
     1600    9    1    1    7    0    0    1    0    2   22  119  124  151    0
     1400    0    0    1    4    6    3    0   10   32   62  270  202  213    8
     1200    0    0    0    7    3    3    0    1    3   15   28   34   22   47
            0  200  400  600  800 1000 1200 1400 1600 1800 2000 2200 2400 2600

The tree stage's global route counted 3,373 edges, with free tracks left. Nearly all the nets
through the hot bins are the tap multiplexers' own gates and the buffers that timing repair put
on the history bits. The floorplan failed the bar, at every stage.

Floorplan 2: the east column on the south edge
----------------------------------------------

To leave the north-east corner to the code history, the residual banks' column was put on the
south end of the east edge, beside the regeneration sum that converges on it
(``EAST_COLUMN = south``). The placer then turned the design round: the symbol unit went to
the north-east, the lanes to the west, and the history with its tap multiplexers into the
south-west corner, again packed at the full density. 3,322 edges went over at placement and
4,206 at the tree stage. With area recovery added (below) the same floorplan read 2,621 and
1,971. Both failed.

Floorplan 3: the history fence
------------------------------

The code history and the tap multiplexers are now held in a fence under the code RAM that loads
the history, out to the east edge of the core, above the south-standing east column, at a lower
density (``flow/history_fence.tcl``). Its 19,776 cells, the history registers and the fan-in
cones of the 16 lanes' code registers, are found by query. They take 327,815 um2 with the
placer's padding, and the box is sized for 55% of it with 5% to spare (1677.6, 1154.2 to
2789.3, 1717.1 um), under a 69% partial blockage. The fence and the blockage end with global
placement. The rest of the die is placed at up to 0.80.

================================  ===========  ===========  ===========  ==========
edges over the adjusted capacity  placement    tree stage   routing      overflow
================================  ===========  ===========  ===========  ==========
floorplan 1                       2,212        3,373        not routed   none
floorplan 2                       3,322        4,206        not routed   none
floorplan 2, area recovery        2,621        1,971        not routed   none
floorplan 3, fence at 65%         4,987        979          not routed   none
floorplan 3, fence at 55%         928          763          776          none
floorplan 3, and settled          515          654          692          none
settled, trees after placement    933          921          813          none
================================  ===========  ===========  ===========  ==========

A fence at 65% left the block denser and worse at placement. At 55% the hot bins are spread
along the fence, and the tree stage's map reads:

.. code-block:: text

   453 edges listed at the tree stage (settled placement), in 400 um bins:
     1600    0    0    0    0   64   32  127    0
     1200    0    0    0    0   75   98   45    0
      800    0    0    0    2    7    0    0    0
            0  400  800 1200 1600 2000 2400 2800

Two faults of the first fenced layout showed on its routed netlist. The sign-off's electrical
check found 42 to 47 scan-enable pins of the sample writer over 1.0 ns (1.5 to 1.6 ns) in
both modes. The first global placement had spread some of its buffer registers along their
long paths into the north-east, the scan-enable tree was built for them there, and the
incremental placement took them back west by up to 1,900 um, so one leaf buffer drove a
1,900 um net. The placement now settles once more before the scan chains and the control trees
are chosen (``PLACE_SETTLE``), which also cut the hot edges to 515 at placement. The same
check found two estimate inputs (``est_data[5]``, ``est_data[6]``) without a port buffer,
because the tree stage's setup repair had taken out the buffer that the placer's timing repair
put there in place of the port's own. The port buffers are now kept from the later repairs.

The settled layout still had 14 scan-enable pins over 1.0 ns (1.36 ns worst) in the record run
that was then stopped: the last incremental placement moved a few more of the sample writer's
registers, by up to 1,700 um, after the tree had been built for them. The derivative's control
trees are now built after the last global placement, from where their loads end, and the
legalizer places their buffers (``CONTROL_TREES_AFTER_PLACEMENT``). Their worst slew is then
0.58 ns on ``scan_en`` and 0.33 ns on the core reset at the slow corner (``make control-trees``).
The legalized tree buffers take back part of the settling's gain in hot edges (933 at
placement, 813 at the end of routing), still well under the bar.

Area
----

Cells on paths with more than 0.3 ns of setup slack are sized down after the electrical repair,
with the control trees and the port buffers kept. ``make area-by-stage LAYOUT=pic_compact``
gives the cell area by stage against release 1.1's layout (from the release run of release
1.1):

==================  ============  =============  ==========
stage               derivative    release 1.1    change
==================  ============  =============  ==========
entering placement  2.457 mm2     2.457 mm2      0.0%
after repair        2.586 mm2     2.577 mm2      +0.4%
after trees         2.687 mm2     2.652 mm2      +1.3%
after routing       2.687 mm2     2.656 mm2      +1.1%
==================  ============  =============  ==========

The recovery took about 10,000 um2 (0.4%) out after the repair, where release 1.1 has none,
but the denser die's repair buffers, the tree of stronger buffers (below) and the hold cells
gave it back, so the derivative ends routing 1.1% above release 1.1. Over its core the derivative ends at 67% with the macros.

Clock tree
----------

The own clock check holds the derivative to 3.0 ns of insertion and 0.54 ns of skew at the slow
corner, with the 5% derates and no pessimism removal, so a tenth of the insertion delay is skew
before any branch differs. The main design's tree gave the derivative's layouts 0.58 to
0.59 ns of skew. Its earliest sinks were the symbol unit's registers behind ``u_symbol_gate``
in one layout, and in the other the whole symbol unit was about 70 ps ahead of the register
mean, with the lanes at both ends of the spread.

=======================================================================  ==========  ========  ===========
tree, settled fenced floorplan (slow corner)                             insertion   skew      late spread
=======================================================================  ==========  ========  ===========
main design's tree, no evening out                                       2.973 ns    0.584 ns  0.274 ns
the same, evened out on the routed layout, judged by slack               3.320 ns    0.565 ns  0.212 ns
the same, evened out by arrivals alone                                   3.407 ns    0.520 ns  0.158 ns
four-drive buffers and up, half the levels on the double-width rule      2.898 ns    0.538 ns  0.234 ns
the same, evened out by arrivals                                         2.946 ns    0.478 ns  0.157 ns
eight-drive buffers and up, half the levels, evened out by arrivals      2.700 ns    0.513 ns  0.222 ns
four-drive buffers and up, every level on the rule, evened out           2.908 ns    0.483 ns  0.168 ns
the same, control trees built after the last placement (kept)            2.565 ns    0.506 ns  0.242 ns
=======================================================================  ==========  ========  ===========

The tree builder's own skew bound, lowered from 0.15 to 0.08 ns, gave 0.588 ns and more
insertion. The router's evening-out step, judged by the data paths' slack, spent clock latency
on setup and raised the insertion over 3.0 ns. Judged by the arrivals alone (the tools' notes
name the option) it closed the spread but still added about 0.45 ns of insertion to a tree of
two-drive leaves. Stronger buffers with every level on the double-width rule start the tree
sharper, and evened out by arrivals it meets both bars with margin.

On the kept layout (built at the commit that adds this record, the one that the record run C1
signs off) the own clock check reads, with each corner's extraction:

==================================  ==========  ==========  ==========
figure                              limit       slow        fast
==================================  ==========  ==========  ==========
insertion, latest sink              3.0 ns      2.565 ns    1.162 ns
skew                                0.54 ns     0.506 ns    0.275 ns
late arrivals spread                .           0.242 ns    0.150 ns
worst clock slew, both modes        1.0 ns      0.235 ns    0.131 ns
SRAM clock ahead of register mean   0.2 ns      0.065 ns    .
==================================  ==========  ==========  ==========

The skew keeps 34 ps under the aim and 94 ps under the requirements' 0.6 ns. The symbol unit's
own registers arrive with its stores (mean 2.460 ns against 2.427 to 2.457 ns at the slow
corner), and the earliest sink is a register of the regeneration. Release 1.1's cause of skew,
the unit's registers at one gate's depth ahead of its stores, is thereby gone from the
derivative's tree, although the gates still stand at two depths in the netlist. The router's
setup slack on this layout is +0.249 ns at the slow corner and its hold slack +0.027 ns at the
fast corner, with 60 ps of hold uncertainty.

Sign-off run C1
---------------

``signoff run signoff/pic_compact.toml --record`` on this layout, from 07:50 to 08:17, wrote the
derivative's first rows of runs/signoff.csv and ended:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 465 s
   PASS  slack        39 of 39 items passed, 471 s
   PASS  power        4 of 4 items passed, 726 s
   PASS  ir           2 of 2 items passed, 1198 s
   PASS  lvs          13 of 13 items passed, 1405 s
   PASS  drc          3 of 3 items passed, 1580 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS pic_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.467 ns (func, slow), hold +0.050 ns (fast) with 60 ps of hold
uncertainty, 61.03 mW on the workload against the goal of 65 mW (release 1.1: 61.24 mW), a die
of 5,229,990 um2 against 5,234,000, 2.687 mm2 of cells and 9.40 m of wire (release 1.1:
9.998 m). Every own check passed on the same layout (``make own-checks LAYOUT=pic_compact``):
the clock as above, the control trees within 1.0 ns, 0.90% of the cell area in hold cells, the
floorplan and scan check at the derivative's bounds, the eight chains flushed (3,100 or 3,101
flip-flops on each ``clk`` chain, 59 on ``fe_clk``), the control outputs known after each reset,
and both simulations seen to fail on their broken copies. The trial sign-off of the earlier
settled layout, stopped for the scan-enable slews above, is not recorded.

Not checked
-----------

The fence's density (55%) and the placement density (0.80) were each tried at one other value
only. The scratch builds of these tries are not kept.
