First stepping-B ECO
====================

Stepping B raises the hold uncertainty to 60 ps and cuts the transition limit to 1.0 ns on
every net. ``make eco`` meets both with a script on the routed stepping-A database
(``flow/eco.tcl``), and ``make gds-b`` streams its GDS. The clock trees, SRAMs, pins, tie
cells and flip-flops are frozen. The script extracts the layout once, scales the capacitance
by 1.12 and 0.88 for the slow and fast corners as the sign-off does, and times both modes at
both corners in one session. It tables the violations by class, splits the broadcast nets
whose driver is a frozen register, repairs slew and load with a 10% margin, pads hold where it
has less than 30 ps, and legalizes with every unchanged cell locked. Only the nets of new,
resized or moved cells are routed again. Antennas are repaired, fill cells go back, and the
tables are written again on a new extraction. ``scripts/eco_classes.py`` turns the tables into
the before and after figures below, which also land in ``reports/eco_table.rst``.

This record covers two rounds. The first ran on the stepping-A database of 6695229 (the one
that sign-off run 3 judged), the second through ``make eco`` on a later stepping-A layout of
the day. Both were run at 4 threads.

What the first attempts showed
------------------------------

The router's timer reads no slew on a net that carries a constant. The sign-off does, and its
first look at an ECO layout failed on 37 pins, up to 1.585 ns: reset pins of registers
without a reset, which synthesis ties high through one tie cell that repair had stretched over
1.2 mm of inverters, and the scan enable under case analysis. This is also the cause of
stepping A's pending electrical miss. The script now unhooks the tie cells and lifts the test
controls' case analysis for the slew tables and for the slew repair, and puts both back
afterwards. With that, the router's timer on the sign-off's parasitics listed the same pins
with the same slews as the sign-off (1.584 against 1.585 ns at the worst).

The router's extraction also gave vias a tenth of the kit's resistance, because the
platform's wire settings stay in the database. The script sets the cut layers back to the
technology LEF's values before it extracts, as the sign-off does.

Three more things were mended on the way. Hold repair padded 648 scan inputs that already met
the margin, so it now pads only the ends under it (2 and 4 buffers in the rounds below). The detailed router
moved short pieces of four clock nets to make way, and its antenna cure later bridged two
more, so the clock nets' wires are fixed during the ECO and left out of the antenna repair.
The later stepping-A layout keeps its new test-control trees from repair, and three of their
nets stayed over 1.0 ns until the ECO lifted those marks. On both layouts the clock nets'
wires of the routed DEF now equal stepping A's, shape for shape.

Round 1: the database of 6695229
--------------------------------

Slew over 1.0 ns, as nets / pins / worst slew in ns, over both modes:

================================ ==================== =============== ============
Group                            before, slow         after, slow     fast
================================ ==================== =============== ============
residual broadcast               0                    0               0 and 0
code history                     54 / 149 / 1.250     0               0 and 0
scan and reset nets              5 / 26 / 1.597       0               0 and 0
clock-gate and test-control nets 2 / 11 / 1.175       0               0 and 0
others                           24 / 112 / 1.347     0               0 and 0
================================ ==================== =============== ============

The residual broadcast met the limit already, because stepping A's repair had buffered it.
The misses sat in the code history instead: its chain outputs, which reach every lane, and
the lanes' tap multiplexers and their select lines. No hold end missed at 60 ps. Four SRAM
inputs had less than the 30 ps margin (worst 16 ps at the fast corner in both modes), and no
shift-chain end did.

Timing and limits, worst slack / total negative slack / failing ends in ns:

===== ====== =========== ======================= =====================
Mode  Corner Check       before                  after
===== ====== =========== ======================= =====================
func  slow   setup       -0.007 / -0.007 / 1     +0.315 / 0 / 0
func  slow   hold        +0.146 / 0 / 0          +0.157 / 0 / 0
func  fast   setup       +2.699 / 0 / 0          +2.699 / 0 / 0
func  fast   hold        +0.016 / 0 / 0          +0.034 / 0 / 0
shift slow   setup       +1.464 / 0 / 0          +1.464 / 0 / 0
shift slow   hold        +0.146 / 0 / 0          +0.157 / 0 / 0
shift fast   setup       +5.865 / 0 / 0          +5.865 / 0 / 0
shift fast   hold        +0.016 / 0 / 0          +0.034 / 0 / 0
both  slow   max slew    -0.597, 298 pins        +0.100, 0 pins
both  fast   max slew    +0.257, 0 pins          +0.257, 0 pins
===== ====== =========== ======================= =====================

Capacitance and fanout had no violation before or after. The router's timer sees one setup
miss of 7 ps before the ECO, where the sign-off sees +0.156 ns. The slew repair sped up that
path, whose tap multiplexer had slews near 1 ns.

The sign-off's own checks, run on this layout with the stepping-B configuration (slack and
electrical on the start and on the ECO, placement, routing and antenna on the ECO):

================================ ============================ ===========================
Figure                           stepping A, B's limits       after the ECO
================================ ============================ ===========================
setup slack                      +0.156 ns                    +0.572 ns
hold slack                       +0.033 ns                    +0.056 ns
electrical                       FAIL, 296 pins over 1.0 ns   PASS
placement, routing, antenna      not run                      PASS
================================ ============================ ===========================

Changes, against 158,323 stepping-A instances without fill cells:

================================ ======= ==========================================
Change                           Cells   Note
================================ ======= ==========================================
added                            426     219 buf_1, 104 buf_2, 55 buf_4, 42 buf_8,
                                         4 buf_16, 2 antenna diodes
resized                          87      weak drivers
moved, not resized               31      one site each, to make room for new cells
moved or resized                 118     0.07% of the instances
nets routed again                2,103   of 158,095
new cells in the room for B      12      broadcast splits: 2, neither in the room
================================ ======= ==========================================

The equivalence checker proves the ECO's netlist equal to stepping A's routed netlist, scan
included. The router ended with no violation, no antenna violation and the same two short
Metal1 rings that stepping A has. The ECO took 112 s, the GDS about 20 s more.

Round 2: a later stepping-A layout
----------------------------------

``make -o route gds-b THREADS=4`` ran on the stepping-A database of 08:09, whose tie and
control trees are built by the new placement scripts:

=============================================== =================== ===================
Figure (router's timer, sign-off's extraction)  before              after
=============================================== =================== ===================
slew misses, slow corner                        67 pins, 1.315 ns   0, worst 0.898 ns
SRAM inputs under 30 ps of hold                 9, worst 8 ps       0
setup, func slow / shift slow                   +0.095 / +3.796 ns  +0.565 / +3.250 ns
hold, fast corner, both modes                   +0.008 ns           +0.035 ns
cells added / resized / moved                                       88 / 38 / 114 (0.07%)
=============================================== =================== ===================

The shift-mode setup slack fell by 0.55 ns, because the resized scan-enable tree now
drives more load, and stays far above zero. The stage took 90 s, and a second call with the
same inputs gave the same routed DEF.

Open points
-----------

The room that the floorplan keeps for stepping B was hardly used: 12 of 426 new cells stand in
it. The residual broadcast did not need it, and the code history's registers were not placed
as a group under the code RAM, so the drivers that needed buffers lie away from the room. The
hold misses that the plan expected on the shift chains and SRAM paths did not appear at 60 ps.
The design's hold repair of stepping A, with its 30 to 100 ps margins, covers them. The hold
cells that the ECO adds are plain buffers, which the repair chose over delay cells for gaps
of 10 to 25 ps.

The whole sign-off of stepping B was not run, nor its frozen, equiv, DRC and LVS checks, the
GDS comparison or the gate-level simulations. The sign-off figures above come from round 1;
round 2 was timed by the router alone. One small Metal1 ring that the router counts as no
violation appeared in a trial on the later layout and was not seen in the final rounds.

Sign-off of stepping B
----------------------

``signoff run signoff/pic_b.toml --record`` on the ECO's layout of baf7882 (the stepping-A
layout of d142c1c), 26 minutes, after ``make eco-check`` passed all five own checks (0.079% of
instances moved, no frozen cell changed, hold cells 0.28%, setup met at both corners in both
modes, clock tree within stepping A's limits)::

  SIGNOFF PASS pic_b: 30 passed; not applicable: rebuilt, levels, faults, record

It read setup +0.681 ns (func, slow) and hold +0.036 ns (fast) at 60 ps of hold uncertainty,
a worst slew of 0.928 ns against 1.0 ns, no change in logic, pins, pin order, outline or clock
tree against the stepping-A layout, and every register of the netlist equal to stepping A's
synthesized netlist.
