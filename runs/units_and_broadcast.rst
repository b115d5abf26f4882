Units in the placement, residual broadcast and code history
===========================================================

We drew the placed layout of 6695229 with every unit in its own colour, and read the
routed layout of the same commit for the two nets that the plan expects stepping B to
hit: the residual broadcast from the regeneration to the lanes, and the code history's
fan-out to the lanes' tap multiplexers.

The picture comes from ``flow/unit_picture.tcl`` in OpenROAD's GUI without a display.
Registers, clock gates and SRAMs keep their unit's name in the flat netlist. Every other
cell is given to the units whose registers its outputs reach through logic, and a cell
that reaches two or more units is drawn as between units. Reset, clock and scan pins are
not followed, so the reset and scan-enable trees are left grey. The figures come from
``scripts/unit_paths.py`` in OpenSTA inside OpenROAD, on the routed DEF with our own
OpenRCX extraction (the kit's rules, capacitance scaled by 1.12 at the slow corner and
0.88 at the fast one, as the sign-off does), the stepping-B functional constraints
(60 ps hold uncertainty, 1.0 ns slew limit), 5% derates and propagated clocks.

Units in the placement
----------------------

.. image:: ../doc/images/placement_units.png

===================== ======= =========== ================== ============
Unit                  Cells   Area (mm2)  Centroid (um)      RMS spread
===================== ======= =========== ================== ============
16 lanes              59,043  0.962       1,727 to 2,202 x,  668 to 866 um
                                          1,032 to 1,116 y   a lane
symbol unit           48,901  0.914       791, 686           685 um
regeneration          14,655  0.580       2,379, 989         424 um
sequencer             6,949   0.185       972, 1,483         432 um
code generators       6,265   0.161       1,406, 1,653       539 um
sample writer         1,029   0.369       250, 1,484         391 um
between units         9,107   0.070       1,710, 1,300       488 um
===================== ======= =========== ================== ============

Areas include each unit's SRAMs. Of the rest, 7,615 cells (reset, scan and tie cells) join
no unit and 327 only drive ports.

The lanes are not 16 blocks. Each lane is cut by function, and the same function of all
16 lanes lies in one place, so the lanes share a centroid and each spreads over the east
two thirds of the die:

========================================= =========================================
Lane part (registers of all 16 lanes)     Placed at
========================================= =========================================
term queue and current term (1,536)       north-east corner, y 1,591 to 2,011 um
contributions to the sum (448)            east, beside the regeneration, y 1,600 um
tap multiplexers and tap registers (32)   inside the code history ring
code bits delayed for the despread (128)  spread from y 333 to 1,735 um
despread products (448)                   south of the regeneration, y 276 to 507 um
accumulators and segments (1,920)         south edge, y 15 to 465 um
========================================= =========================================

The code history's 1,024 registers form a ring of 1,140 by 680 um around the tap
multiplexers of all lanes, not a compact group under the code RAM. Only its north arc
touches the room for stepping B there, which holds 55 of the 1,024 registers. The
residual broadcast starts at the south end of the regeneration (x 2,286 to 2,609 um,
y 510 to 748 um), and 9 of its 32 registers lie in the south tip of the room beside the
residual SRAMs. The symbol unit fills the south-west quarter, where the plan's sketch had
it under the lanes.

Residual broadcast and code history
-----------------------------------

The broadcast is one register level (``u_regen.residual``, 32 bits), which the flow's
repair fans out to the 16 lanes. The history is the chain ``u_code_gen.chain`` (64 rows of
16 bits), each bit feeding its two neighbours and the tap multiplexer of every lane. Hold
figures below already carry stepping B's 60 ps of uncertainty.

============================================ ==================== =====================
Figure                                       Residual broadcast   Code history
============================================ ==================== =====================
registers                                    32                   1,024
logic pins fed a register, mean / most       36.4 / 76            19 / 19
buffers a register, mean / most              7.9 / 18             3.9 / 8
largest fan-out of one net                   8                    8
routed wire a register, mean / most          1,336 / 2,540 um     631 / 1,653 um
longest single net                           747 um               988 um
spread of the loads (x + y), most            811 um               752 um
worst slew, slow                             0.714 ns             1.189 ns
margin to the 1.0 ns limit                   +0.286 ns            -0.189 ns
pins over 1.0 ns, slow                       none                 45, on 9 registers
worst slew, fast                             0.268 ns             0.425 ns
worst setup slack, slow                      +0.427 ns            +1.737 ns
worst hold slack into logic, fast            +0.532 ns            +0.181 ns
worst hold slack at own D input, fast        +0.295 ns            +0.181 ns
worst hold slack into scan inputs, fast      +0.137 ns            +0.094 ns
============================================ ==================== =====================

For the whole design the same sessions give a worst setup slack of +0.003 ns at the slow
corner and a worst hold slack of +0.011 ns at the fast one, and 311 pins over 1.0 ns at the
slow corner, none of them at the fast one.

The broadcast's worst setup path crosses three repair buffers in 0.71 ns and then spends
6.26 ns in the lane's add-back, saturation and product::

  u_regen.residual[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)      0.426    3.021
  rebuffer46354/X (sg13g2_buf_1)                          0.205    3.227
  fanout51322/X (sg13g2_buf_1)                            0.289    3.516
  rebuffer46355/X (sg13g2_buf_8)                          0.215    3.731
  ...
  g_lane[13].u_lane.product_q[11]$_DFF_PP0_/D                      9.987
  slack (MET)                                                      0.427

The history's slew misses come from single-drive inverters that the repair left on long
nets to the tap multiplexers. The worst one carries two of them::

  u_code_gen.chain[35][3]$_DFFE_PP0P_/Q   fanout 2  0.012 pF  slew 0.089  0.385  2.994
  _117249_/Y (sg13g2_inv_1)               fanout 4  0.150 pF  slew 0.940  0.727  3.722
  rebuffer9375/Y (sg13g2_inv_1)           fanout 6  0.182 pF  slew 1.034  1.318  5.039
  _169457_/Y (sg13g2_a22oi_1)                                 slew 0.619  0.876  5.916

Six of the nine failing trees start on the ring's west arc (x 1,073 to 1,158 um,
y 1,565 to 1,625 um), two on its east arc and one on its north arc beside the code RAM.
Neighbouring rows of the chain lie 30 um apart (median, 73 um at the 90th percentile), which
is why the chain keeps +0.181 ns of hold at the fast corner without a grouped placement.

The worst slews of the design are not on either net. Seven pins reach 1.57 to 1.59 ns on a
reset net into the sample writer's ``clk``-side registers, behind an sg13g2_inv_1
(``rebuffer371``), which is also over stepping A's 1.5 ns in this extraction.

Not checked
-----------

The sign-off was not run on these figures, and the extraction is our own OpenRCX run with
the sign-off's rules and scaling, not the sign-off's parasitics. Only ``func`` was timed,
at the slow and fast corners. The picture is of the placed layout, before the clock tree,
hold cells and routing repair. The unit of a logic cell follows from the registers it feeds,
so a cell that only feeds a reset or scan pin joins no unit.
