Layout 1.1
==========

The 1.1 layout is rebuilt from synthesis on RTL 1.1 with the outline, pins, macro slots, grid
and stepping-B rooms of release 1.0. Two flow changes went in with it: the tree and routing
stages now take the kit's via resistance, and the control trees size their buffers for the
wire that they really drive. Both steppings were built by ``make gds`` and ``make eco`` in the
working tree at c0fc674, which has the layout of the release.

First layout and the control trees
----------------------------------

The first 1.1 layout (working tree after 2ebc81a) met every own check, and its power run gave
60.4 mW. But the ``scan_en`` tree had a 1.124 ns slew at the input of one of the root's eight
buffers, up from 0.832 ns in release 1.0, over stepping B's 1.0 ns limit:

.. code-block:: text

   slow func scan_en: 21814 loads, 4728 buffer inputs, worst slew 1.124 ns at scan_en_tree_4714/A

The root buffer (``sg13g2_buf_4`` at 668, 23 um) drove eight buffers spread over about
1,000 um. The tree builder sized each buffer by the bounding box of its group, capped at the
500 um repeater distance, so it counted 500 um of wire where the net has about 4,000. It now
counts a star of wires to the group's points, each up to 500 um, which is an upper bound of
the real net. The root got a larger buffer, and on the second layout:

==========================================  =============  =============
figure, slow corner                         first          second
==========================================  =============  =============
``scan_en`` worst slew                      1.124 ns       0.958 ns
``scan_en`` insertion, shift                4.098 ns       2.992 ns
core reset insertion, func                  2.787 ns       2.083 ns
core reset worst slew                       0.701 ns       0.545 ns
setup, func, router's timer                 +0.858 ns      +0.282 ns
hold, fast, router's timer                  +0.027 ns      +0.029 ns
``clk`` insertion, skew (clock check)       2.682, 0.522   2.684, 0.563
workload power (sign-off's power check)     60.42 mW       61.24 mW
==========================================  =============  =============

The setup figure moved with the new placement, not with the trees, since the trees are built
after the timing-driven placement and kept from repair. Stepping B's ECO found no control
tree net over 1.0 ns on the second layout.

Clock gates in the placement
----------------------------

``scripts/gate_placement.py`` reads the routed DEF and follows each gate's output through
its tree buffers to the registers that it clocks (second layout):

===============================  =====  ======  ==========  =========  ===========
gate                             gates  sinks   to centre   spread     to clk pin
===============================  =====  ======  ==========  =========  ===========
u_symbol_unit.u_carry2_gate      1      2944    35 um       326 um     820 um
u_symbol_unit.u_carry1_gate      1      2688    30 um       319 um     483 um
u_symbol_unit.u_estimate_gate    1      2176    29 um       327 um     1479 um
u_code_gate                      1      1406    114 um      695 um     2511 um
u_symbol_gate                    1      1150    429 um      466 um     1038 um
u_sequencer.u_register_gate      1      433     26 um       163 um     1986 um
g_lane[*].u_lane_gate            16     234     677 um      480 um     1884 um
g_lane[*].u_lane.u_context_gate  16     154     69 um       383 um     1896 um
g_lane[*].u_lane.u_segment_gate  16     92      14 um       126 um     1880 um
===============================  =====  ======  ==========  =========  ===========

"to centre" is the distance from the gate to the centroid of its registers and "spread" their
RMS distance from it. Every new gate stands within 70 um of its registers' centroid, not at
the root, because before the tree is built each gate drives all of its registers and the
placer pulls it to them. The tree builder then builds a branch below each gate and balances
the gated branches against the free ones. The lane gates of release 1.0 stand far from their
registers' centroid because each lane is spread over the east half by function.

Clock tree
----------

``make clock-check`` on the second layout, with the 5% derates and no pessimism removal:

=============================  ==========  ==========  ==========
figure                         limit       slow        fast
=============================  ==========  ==========  ==========
insertion, latest sink         3.0 ns      2.684 ns    1.151 ns
skew                           0.6 ns      0.563 ns    0.265 ns
late arrivals spread           .           0.286 ns    0.137 ns
worst clock slew, both modes   1.5 ns      0.212 ns    0.116 ns
=============================  ==========  ==========  ==========

The skew rose from release 1.0's 0.47 ns. The earliest sinks are the symbol unit's own
registers behind ``u_symbol_gate`` (``u_term_scale.term_i[5]`` at 2.121 ns), which now share
that gate's branch with the three store gates, whose registers lie one gate and one tree
deeper. Every SRAM clock stays within 0.09 ns ahead of the registers' mean, inside the 0.2 ns that the plan allows.

Power
-----

``signoff run signoff/pic.toml --only power`` on the second layout gave 61.24 mW against
release 1.0's 117.62 mW. ``make power-units POWER_RUN=...`` splits it:

==========================  ==========  ==========
unit                        1.0, mW     1.1, mW
==========================  ==========  ==========
clock tree                  32.92       17.18
regeneration                14.13       14.05
16 lanes                    17.31       11.68
symbol unit                 40.71       7.74
code generators             4.63        4.75
sequencer                   6.63        4.48
SRAMs and their inputs      0.77        0.78
sample writer               0.37        0.37
clock gates, their enables  0.06        0.11
others                      0.09        0.08
total                       117.62      61.24
==========================  ==========  ==========

By register group and by clock-tree branch, for the groups that were gated:

==========================================  ==========  ==========
group                                       1.0, mW     1.1, mW
==========================================  ==========  ==========
symbol unit, estimate store (2,176 cells)   9.56        0.06
symbol unit, stage-1 carry store (2,688)    11.73       0.55
symbol unit, stage-2 carry store (2,688)    11.79       0.61
symbol unit, scan flags (256)               1.15        0.06
lanes, contexts (2,520)                     3.52        0.14
lanes, segment registers (1,440)            2.13        0.11
sequencer, user and finger registers (528)  2.62        0.48
tree behind ``u_symbol_gate``               16.23       2.83
tree behind the three store gates           .           0.59
tree behind the lane gates                  7.09        4.56
tree behind the contexts' and segments'     .           0.06
gates
tree behind the register gate               .           0.00
ungated tree (clk and fe_clk)               8.56        8.16
==========================================  ==========  ==========

The sign-off's own split is clock 17.28 mW (1.0: 32.98), sequential 34.42 mW (75.04),
combinational 8.94 mW (8.99), macros 0.60 mW (0.60) and leakage 0.04 mW (0.03). The gated
groups and their branches saved 56.4 mW, more than the 45 mW that the measurement record
expected, mostly because the tree behind the symbol unit's gate shrank from 2,411 to 333
buffers of its own, where we had counted about 1,000.

Clock-gate enables
------------------

``make correlate`` now also reports each gate's enable (``GATE``) against its clock. On the
second layout in ``func``, with the sign-off's parasitics and the flow scripts' Liberty that
the sign-off reads, the worst enable has +1.607 ns of setup at the slow corner
(``u_symbol_unit.u_carry2_gate``, whose enable comes from the symbol unit's read pipeline)
and +0.535 ns of hold at the fast corner (a lane's segment gate). The sign-off's ``slack``
check, which holds gating checks in both modes at all corners, passes. In ``shift`` every
gate is held open by ``scan_en``.

Flow against sign-off
---------------------

The routing stage had extracted with the platform's via resistance, a tenth of the kit's, so
its timer read the slow corner 44 ps better than the sign-off's parasitics on release 1.0's
layout (run record Stepping A closure). The tree and routing stages now set each cut layer
to the technology LEF's resistance after the platform's wire settings, as the stepping-B ECO
already did. ``make correlate`` on the second layout, in ``func``:

============================================================== ============ ==========
reading                                                         setup, slow  hold, fast
============================================================== ============ ==========
router's timer, one nominal extraction                          +0.667       +0.044
router's timer, flow's extraction per corner                    +0.282       +0.029
router's timer, sign-off's parasitics                           +0.323       +0.027
OpenSTA, flow's extraction per corner, kit's Liberty            +0.284       +0.029
OpenSTA, sign-off's parasitics, kit's Liberty                   +0.325       +0.027
OpenSTA, sign-off's parasitics, flow platform's Liberty         +0.485       +0.043
sign-off run A1                                                 +0.485       +0.043
============================================================== ============ ==========

On the same Liberty, the flow's extraction now reads setup at the slow corner 41 ps worse than
the sign-off's parasitics, where it read 44 ps better before, so the flow is the pessimistic
timer for setup. For hold at the fast corner the two extractions agree within 2 ps, the flow
reading 2 ps more slack. With the Liberty that each uses, the flow reads +0.284 / +0.029 ns and
the sign-off +0.485 / +0.043 ns, so the flow is the pessimistic one in both.

Stepping B
----------

``make eco`` on the second layout, the stepping-B ECO of release 1.0 unchanged but for the
shared cut-resistance procedure (``reports/eco_table.rst``):

============================================  ======================  ======================
class                                         before                  after
============================================  ======================  ======================
slew over 1.0 ns, slow (nets / pins / worst)  16 / 37 / 1.167 ns      0
  of them broadcast, history, control trees   0                       0
hold under the ECO's margin at 60 ps          5 SRAM inputs, +9 ps    0
  shift chains, code history                  0                       0
setup, func, slow (router's timer)            +0.282 ns               +0.531 ns
setup, shift, slow                            +3.737 ns               +3.563 ns
setup, func / shift, fast                     +2.657 / +6.685 ns      +2.657 / +6.618 ns
hold, fast                                    +0.009 ns               +0.034 ns
cells                                         .                       88 added, 20 resized
============================================  ======================  ======================

``make eco-check`` on the ECO's layout: 0.075% of the instances moved (119 of 159,396), no
frozen cell changed (21,814 flip-flops, latches and clock gates and 10 SRAMs), hold cells
0.45% of the cell area, setup kept in every mode at both corners (OpenSTA with the kit's
Liberty: func slow +0.284 to +0.495 ns, shift slow +3.740 to +3.508 ns, func fast +2.653 to
+2.658 ns, shift fast +6.685 to +6.627 ns), and the clock tree as stepping A's (2.696 ns and
0.575 ns at the slow corner on stepping B's constraints). Its self-test failed all nine broken
inputs. The scan flush and the reset check pass on the ECO's netlist.
