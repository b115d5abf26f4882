Voltri-PIC integration notes
============================

Voltri-PIC is one hard block, placed three times in the ASIC, once per
sector. Each placement takes the same views. It comes in three steppings (A,
B and, from release 1.3, C), and each stepping has a set of views of its own,
made from its own routed layout.
These notes give what the chip needs to place, clock, power and time the
block. The ports and their rules are in the Voltri-PIC interface, and the
floorplan and clocking in the Voltri-PIC plan.

Stepping B is stepping A's routed layout after an ECO that raises the hold
uncertainty to 60 ps and cuts the transition limit to 1.0 ns, and it carries
spare cells for metal-only changes. They are tied off and on no clock tree or
scan chain. The outline, pins, clock tree, SRAMs and flip-flops are the same
in steppings A and B. Where they differ, the tables give both. Stepping C is
stepping B's layout with a change in metal and via layers only, which
software sees in two register fields (section Stepping C).

A derivative, ``pic_compact``, is made from the same RTL in a smaller
outline. It has the same ports, pin edges, macros, clocks, modes and port
budgets, and it is closed directly at stepping B's limits with stepping B's
constraints, so it has no ECO and one set of views. Its figures stand beside
the main design's below.

Release 1.4 lays out every level again from RTL 1.2, which mends four defects
of RTL 1.1 and changes no port, register field or timing budget (the
Voltri-PIC plan, section RTL freeze). Each level keeps its pins where release
1.1 (the main design) and release 1.2 (the derivative) placed them. The
figures below are release 1.4's, from the layouts that commit 77a0607 builds,
the sign-off runs of the run record Release 1.4 and the views made from those
layouts, unless a figure names another run.

Outline and pins
----------------

The outline is 3039.36 by 2026.08 um. Every signal pin lies on the block's
edge, as a shape 0.2 um wide and 0.72 um deep, on Metal2 on the north and
south edges and on Metal3 on the east and west edges. The positions below are
the pins' centres, measured along the edge from the southwest corner, in the
abstracts of the three steppings, which place every pin alike. They are the
centres in release 1.1's routed layout (routed DEF with SHA-256 da00f101).
Every later layout of the main design places its pins from a table taken
from that layout (``flow/pins/pic.pins``), and the own check ``pin-check``
holds each routed layout to it. On the east edge the two groups share the
span from 722 to 745 um, where the pin placer of release 1.1 mixed their
pins.

The derivative's outline is 2800.80 by 1867.32 um (5,229,990 um2), with a core
of 2777.76 by 1844.64 um. Its pins have the same shapes and layers and keep
the same edges and order, and the last column gives their centres, measured
the same way on its routed DEF. The pin placer of release 1.2 chose them
within each group's edge, so they differ from the main design's, and its
later layouts take them from a table of their own
(``flow/pins/pic_compact.pins``).

.. list-table::
   :header-rows: 1
   :widths: 10 36 8 10 18 18

   * - edge
     - ports
     - pins
     - layer
     - position (um)
     - derivative (um)
   * - west
     - ``fe_clk``, ``fe_rst_n``, ``fe_valid``, ``fe_data``
     - 35
     - Metal3
     - 1146 to 1722
     - 1046 to 1587
   * - north
     - ``est_valid``, ``est_ready``, ``est_data``
     - 66
     - Metal2
     - 425 to 3028
     - 425 to 2789
   * - east
     - ``res_valid``, ``res_ready``, ``res_data``
     - 42
     - Metal3
     - 379 to 745
     - 730 to 805
   * - east
     - ``sym_valid``, ``sym_ready``, ``sym_data``
     - 34
     - Metal3
     - 722 to 1233
     - 1343 to 1538
   * - south
     - ``clk``
     - 1
     - Metal2
     - 240
     - 118
   * - south
     - ``rst_n``, ``reg_*``
     - 76
     - Metal2
     - 259 to 331
     - 259 to 331
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 18
     - Metal2
     - 341 to 2924
     - 341 to 2318

The supply pins are the block's TopMetal1 straps (section Power).

Clocks
------

``clk`` enters on the south edge near the west corner, while most of its
loads lie to the east, so the block's tree has a long trunk. The chip
balances the block's ``clk`` pin against the rake bank on the same spine. It
should take the insertion delay from the timing models, which hold it as
the clock tree path of each pin at each corner.

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - clock
     - frequency
     - pin
     - note
   * - ``clk``
     - 115.2 MHz
     - south edge, at the west corner
     - insertion delay within 3.0 ns and skew within 0.6 ns over all its
       sinks, SRAM clock pins included
   * - ``fe_clk``
     - 30.72 MHz
     - west edge
     - asynchronous to ``clk``, small tree in the west column

In scan shift both clocks run at 40 ns.

The insertion delay and skew of ``clk`` were measured by the clock check
(``scripts/clock_check.py``, run by ``make views-clock``) over all 21,781
sinks (21,782 in stepping C), SRAM clock pins included, with the 5% derates
and no pessimism removal, on the parasitics of each layout's hand-off views.
The timing models give the clock tree path of each clock pin, shortest to
longest, below at a sharp edge on the pin. With the slowest edge in the
models' tables (1.49 ns in stepping A, 0.99 ns in steppings B and C and in the
derivative) the longest ``clk`` path at the slow corner grows to 2.94 ns (A),
2.86 ns (B and C) and 2.60 ns (derivative).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - figure
     - A, slow
     - A, fast
     - B and C, slow
     - B and C, fast
     - derivative, slow
     - derivative, fast
   * - ``clk`` insertion, latest sink
     - 2.805 ns
     - 1.234 ns
     - 2.805 ns
     - 1.234 ns
     - 2.500 ns
     - 1.108 ns
   * - ``clk`` skew
     - 0.540 ns
     - 0.269 ns
     - 0.540 ns
     - 0.269 ns
     - 0.437 ns
     - 0.254 ns
   * - ``clk`` clock tree path in the models
     - 2.249 to 2.573 ns
     - 0.965 to 1.145 ns
     - 2.250 to 2.573 ns
     - 0.965 to 1.145 ns
     - 1.986 to 2.311 ns
     - 0.842 to 1.033 ns
   * - ``fe_clk`` clock tree path in the models
     - 0.604 to 0.658 ns
     - 0.285 to 0.317 ns
     - 0.604 to 0.658 ns
     - 0.285 to 0.317 ns
     - 0.575 to 0.640 ns
     - 0.270 to 0.306 ns
   * - worst clock slew, both modes
     - 0.174 ns
     - 0.108 ns
     - 0.174 ns
     - 0.108 ns
     - 0.251 ns
     - 0.151 ns

At the typical corner the models give 1.439 to 1.675 ns on ``clk`` in all three
steppings and 0.398 to 0.444 ns on ``fe_clk``, and 1.269 to 1.500 ns and 0.377
to 0.430 ns in the derivative. No SRAM clock pin arrives more than 0.07 ns
before or after the registers' mean arrival. Steppings B and C keep stepping
A's clock tree, and the clock check gives the three the same insertion and
skew to the picosecond. The flow's own extraction per corner reads 2.804 ns
of insertion and 0.532 ns of skew at the slow corner for stepping A, and
1.233 and 0.264 ns at the fast one (``make clock-check``).

The derivative's tree differs from the main design's. It is built of
four-drive buffers and up, with every level on the double-width rule, and it
is evened out by its arrivals after routing, to hold its skew to 0.54 ns. Its
insertion and its skew are both smaller than the main design's. Its own clock
check on the flow's extraction per corner (``make clock-check
LAYOUT=pic_compact``, run by ``make own-checks LAYOUT=pic_compact``) reads:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - derivative, routed layout
     - slow
     - fast
   * - ``clk`` insertion, latest sink
     - 2.496 ns
     - 1.103 ns
   * - earliest sink
     - 2.061 ns
     - 0.855 ns
   * - ``clk`` skew
     - 0.435 ns
     - 0.248 ns
   * - spread of the late arrivals
     - 0.165 ns
     - 0.124 ns
   * - register mean
     - 2.410 ns
     - 1.042 ns
   * - SRAM clock pins against the register mean
     - 0.024 ns late to 0.047 ns early
     - 0.034 ns late to 0.018 ns early
   * - worst clock slew, both modes
     - 0.250 ns
     - 0.148 ns

Port budgets
------------

The block is built for these external delays, counted from the mean clock
arrival at its port registers:

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - interface
     - budget
     - clock
     - edge
   * - ``fe_valid``, ``fe_data``
     - input 14.6 ns
     - ``fe_clk``
     - west
   * - ``est_*``
     - 3.5 ns
     - ``clk``
     - north
   * - ``res_*``
     - 4.3 ns
     - ``clk``
     - east
   * - ``sym_*``
     - 3.9 ns
     - ``clk``
     - east
   * - ``reg_*``
     - 4.7 ns
     - ``clk``
     - south, at the west corner
   * - ``scan_in``, ``scan_out``
     - 4.0 ns in scan shift
     - ``clk``, ``fe_clk`` (chain 7)
     - south
   * - ``scan_en``, ``test_mode``
     - held at 0 in functional mode, 1 in scan shift
     -
     - south

Every input goes to a register, and every output comes from a register except
``est_ready``, which is a few gates on flip-flops. No path runs through the
block from port to port. The sign-off times the block with an sg13g2_buf_4
driving every input and 20 fF on every output. The timing models leave the
input drive out, since the chip's own drivers take its place, and give the
setup and hold at each input pin and the delay to each output pin against the
block's ``clk`` or ``fe_clk`` pin. Because the tree inside is long, the inputs
on ``clk`` need hold time after the edge at the pin. At zero slews the
functional inputs need up to 1.65 ns at the slow corner and 0.75 ns at the
fast one (``reg_req``, 1.64 ns at the slow corner in stepping C), and the scan
inputs up to 1.80 ns and 0.81 ns (``scan_in[2]`` at the slow corner,
``scan_in[3]`` at the fast one). With the slowest slews in the tables the
largest, on ``scan_in[2]`` at the slow corner, grows to 2.18 ns in stepping A
and 2.10 ns in steppings B and C. In the derivative the functional inputs need
up to 1.41 ns and 0.66 ns (``est_valid``) and the scan inputs up to 1.55 ns
and 0.68 ns (``scan_in[4]``), 1.85 ns with the slowest slews. The chip meets
these by balancing the pin as above.

Resets
------

``rst_n`` and ``fe_rst_n`` are active low and may be asserted at any time
without regard to the clocks. The block releases each on the clock of its own
domain, two cycles after the pin rises, so the chip needs no reset
synchronizer for them. They may be driven apart or together, and both need
running clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 16 28 40

   * - reset
     - domain
     - minimum length
     - note
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles (34.7 ns)
     - clears the core and its registers, the front end keeps running
   * - ``fe_rst_n``
     - ``fe_clk``
     - 4 ``fe_clk`` cycles (130.2 ns)
     - also holds the core at once, ``fe_valid`` must then stay low for 8
       ``fe_clk`` cycles after the release

What each reset does at the ports is given in the Voltri-PIC interface
(section Clocks and resets). In scan shift the reset synchronizers pass both
pins straight through, and the block's constraints bound each reset tree to
8.68 ns from its pin.

Scan and modes
--------------

Every flip-flop is scanned. There are 8 chains, from ``scan_in[i]`` to
``scan_out[i]``, stitched by location.

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 22 22

   * - chain
     - clock
     - steppings A and B
     - stepping C
     - derivative
   * - 0
     - ``clk``
     - 3,110
     - 3,110
     - 3,110
   * - 1
     - ``clk``
     - 3,110
     - 3,110
     - 3,110
   * - 2
     - ``clk``
     - 3,111
     - 3,112
     - 3,110
   * - 3
     - ``clk``
     - 3,109
     - 3,109
     - 3,110
   * - 4
     - ``clk``
     - 3,110
     - 3,110
     - 3,110
   * - 5
     - ``clk``
     - 3,110
     - 3,110
     - 3,110
   * - 6
     - ``clk``
     - 3,111
     - 3,111
     - 3,111
   * - 7
     - ``fe_clk``
     - 59
     - 59
     - 59

The chain lengths come from the scan flush (``make scan-shift``, an own check)
on each routed netlist of 77a0607, which traced the eight chains and flushed a
pattern through them in shift mode, over 6,286 shifts for the 21,830
flip-flops of steppings A and B and of the derivative and 6,288 shifts for
stepping C's 21,831. Stepping B's ECO keeps every flip-flop, and its spare
flip-flops have tied clocks and stand on no chain, so its chains are stepping
A's. Stepping C's one new flip-flop lengthens chain 2 (section Stepping C).
The derivative's chains are stitched by location in its own placement.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 8.68 ns, ``fe_clk`` 32.55 ns
   * - ``shift``
     - 1
     - 1
     - both 40 ns, clock gates open through their test enable

The chip holds ``scan_en`` and ``test_mode`` at 0 in functional mode. Each
mode has its own timing models and constraints. The derivative uses stepping
B's constraints of both modes.

Power
-----

The block's supply pins are its TopMetal1 straps, 2.2 um wide, which run
vertically over the whole core. VDD and VSS come in pairs every 72 um, so each
rail has 42 straps, and 39 in the narrower derivative. TopMetal2 belongs to
the chip. The chip's horizontal TopMetal2 straps connect to our TopMetal1
straps by vias wherever they cross, and the block draws nothing on TopMetal2.

The requirements allow 3% static drop on each rail, and the block's drop and
the chip's drop down to our straps add up within it. In the sign-off run
1.4-A1 stepping A drew 62.97 mW on the bench's peak workload (the run
``workload_peak``), 18.77 mW of it in the clock tree, and with that power
given to the drop check instance by instance it dropped at most 0.707 mV
(0.059%) on VDD and 0.792 mV (0.066%) on VSS, about 2% of the limit. The
chip's grid down to the TopMetal2 straps may therefore take the remaining
2.93%. Stepping B drew 62.98 mW in the sign-off run 1.4-B1 and dropped as
much at the same two points, and stepping C drew 62.99 mW in the sign-off run
1.4-C1 with the same drop.

The drop analysis assumes the chip's TopMetal2 straps run east to west over
the block at a pitch of 180 um, one VDD and one VSS strap in each pitch. The
first VDD strap lies 30 um above the block's south edge, and each VSS strap
lies 90 um above its VDD strap. The block is fed at every point where such a
strap crosses one of its own TopMetal1 straps of the same net, which gives 504
(VDD) or 462 (VSS) feed points. The derivative's die is lower, so 11 VDD and
10 VSS straps of the same grid cross its 39 straps of each rail, which gives
429 (VDD) or 390 (VSS) feed points. ``scripts/supply_sources.py`` writes these
points from the routed DEF into each sign-off configuration, and the sign-off
runs 1.4-A1, 1.4-B1 and 1.4-D1 fed the drop check at them. A chip grid with a
wider pitch gives the block fewer feed points and more drop.

The worst drop follows the current of single rail crossings, not the total
power. Each Metal1 rail reaches the TopMetal1 straps of its net every 72 um
through a stack of vias of about 20 ohm, a figure fitted to the drop and the
current at 9,344 VDD and 9,335 VSS stacks in 1.4-A1, so most of a point's drop
falls across the two stacks beside it. The drop report of that run (``make
drop-report``, ``scripts/drop_report.py``) places the worst VSS point at
(1786.5, 457.7) um, beside the clock-tree buffer ``clkbuf_13_51__f_clk``,
between two stacks that carry 41.3 and 38.7 uA. The 24 cells on its 72 um of
rail draw 58.4 uA. Three eight-drive buffers of the clock tree take 13.8, 10.8
and 10.7 uA of it, and the largest of the other cells, a register of the
regeneration sum, 4.6 uA. The point lies 42 um from the nearest feed point.
The worst VDD point, at (2529.8, 287.0) um, is of the same kind. Its 72 um
of rail draws 54.5 uA in 34 cells, led by a sixteen-drive clock buffer
(``clkbuf_11_28_0_clk``, 21.1 uA), and it lies between stacks of 29.7 and
33.0 uA, 79 um from the nearest feed point. The point farthest from any VDD
feed point (101 um) drops 0.22 mV.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - stepping A, 1.4-A1
     - stepping B, 1.4-B1
     - derivative, 1.4-D1
   * - workload power
     - 62.97 mW
     - 62.98 mW
     - 62.18 mW
   * - clock tree power
     - 18.77 mW
     - 18.78 mW
     - 17.36 mW
   * - worst drop, VDD / VSS
     - 0.707 / 0.792 mV
     - 0.707 / 0.792 mV
     - 0.847 / 1.007 mV
   * - average drop, VDD / VSS
     - 0.117 / 0.120 mV
     - 0.117 / 0.119 mV
     - 0.142 / 0.145 mV
   * - current of a VDD via stack, median / largest
     - 3.8 / 33.8 uA
     - 3.8 / 33.8 uA
     - 4.2 / 40.5 uA

In the sign-off run 1.4-D1 the derivative drew 62.18 mW on the same workload
and dropped at most 0.847 mV (0.071%) on VDD and 1.007 mV (0.084%) on VSS, so
the chip's grid above it may take the remaining 2.91%. The drop report of that
run (``make drop-report LAYOUT=pic_compact``) places the worst VSS point at
(2629.9, 767.0) um, beside the clock-tree buffer ``clkbuf_9_60__f_clk``,
between two rail via stacks that carry 40.5 and 43.3 uA. The 42 cells on its
72 um of rail draw 45.0 uA, of which two eight-drive buffers of the clock tree
take 11.6 and 11.5 uA. The fit over 7,630 VDD and 7,640 VSS stacks gives about
20 ohm a stack again, and the drop at the feet of the two stacks is 0.79 and
0.85 mV, so most of the point's drop falls across them. The point lies 74 um
from the nearest feed point, while the point farthest from any VSS feed point
(122 um) drops 0.15 mV. The derivative draws about the same power from a die
15% smaller, so its stacks carry more current and its drop is higher at the
same power.

Blockages
---------

The abstract blocks Metal1 to TopMetal1 over the whole outline, and the pins
and supply straps lie within those blockages. The chip may route over the
block only on TopMetal2, where it must draw its supply straps as above.
Signal pins are reached from outside the outline, on their own layer.

Metal density
-------------

The block carries no metal or active fill. The kit's density rules were not
run on the layouts of release 1.4, since the sign-off leaves density out. On
stepping C's layout of release 1.3, which also carries no fill, they found
every metal and Activ below their minimum density: Metal1 28%, Metal2
13%, Metal3 18%, Metal4 14%, Metal5 10% against 35%, TopMetal1 6% against
25%, and Activ 34.9% against 35% (the run record Metal density of stepping
C). Because the abstract blocks Metal1 to TopMetal1 over the whole outline,
the chip's fill step must be told to fill inside the block's outline on
those layers, keeping the kit's fill spacing to the block's own shapes. The
sign-off times the block without fill, so the chip's timing must be run again
with the fill extracted.

Hand-off views
--------------

Each stepping's views lie in a folder of their own. ``make views`` builds the
main design's sets, and ``make views-a``, ``make views-b`` or ``make views-c``
one of them.
``make views LAYOUT=pic_compact`` builds the derivative's one set, with the
same file names.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``pic.gds``
     - the routed block, SRAMs merged, a copy of the stepping's GDS
   * - ``pic.lef``
     - abstract with the signal pins on Metal2 and Metal3, the supply pins
       on TopMetal1 and obstructions on Metal1 to TopMetal1
   * - ``pic_func_CORNER.lib``, ``pic_shift_CORNER.lib``
     - timing model of each mode at the slow (``slow_1p08V_125C``), typical
       (``typ_1p20V_25C``) and fast (``fast_1p32V_m40C``) corner, each
       written in a session with that corner alone
   * - ``pic.v``, ``pic_power.v``
     - routed Verilog netlist without fill cells, without and with supply
       connections
   * - ``pic_CORNER.spef``
     - extracted parasitics at each corner
   * - ``pic_func.sdc``, ``pic_shift.sdc``
     - the constraints of each mode as the models were made from them, with
       the reference pins of the port budgets resolved on the layout. Those
       pins are registers' clock pins inside the block, so the files serve
       the block's own timing. The chip times the ports through the models
       against the block's clock pins, with the budgets of section Port
       budgets

The library inside each Liberty file is named after the stepping, the mode
and the corner (``pic_a_func_slow_1p08V_125C``), and its comment names them
too. The derivative's libraries are named ``pic_compact_func_slow_1p08V_125C``
and so on, with the comment "Voltri-PIC compact derivative". The cell is
``pic`` in every view.

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 20 16

   * - stepping
     - folder
     - made from
     - constraints
     - state
   * - A
     - ``build/pic/views``
     - the routed layout (``build/pic/route``)
     - ``pic_func.sdc``, ``pic_shift.sdc``
     - made and checked on the layout of 77a0607
   * - B
     - ``build/pic_b/views``
     - the ECO layout (``build/pic_b/eco``)
     - ``pic_func_b.sdc``, ``pic_shift_b.sdc``
     - made and checked on the layout of 77a0607
   * - C
     - ``build/pic_c/views``
     - the metal-only ECO layout (``build/pic_c/eco``)
     - ``pic_func_b.sdc``, ``pic_shift_b.sdc``
     - made and checked on the layout of 77a0607
   * - derivative
     - ``build/pic_compact/views``
     - the routed layout (``build/pic_compact/route``)
     - ``pic_func_b.sdc``, ``pic_shift_b.sdc``
     - made and checked on the layout of 77a0607

The parasitics are extracted as the sign-off extracts them, once with the
kit's nominal rules, and the capacitance is then scaled through the unit line
of each corner's file (1.12 at the slow corner, 0.88 at the fast one). The
timing models are written from a copy of the mode's constraints without its
``set_driving_cell`` lines, because a model counts the driving cell into every
arc from an input. The setup and hold arcs at the inputs include the block's
5% derates, so the chip should not derate those checks again. The
clock-to-output arcs leave the derates out, so the chip's own delay derate
applies to them, as to a cell's. Each output has a second arc group, marked
with an always-true ``sdf_cond``, that holds its earliest times, which a hold
check downstream of the block needs. A timer takes the larger of the two
groups for setup and the smaller for hold. The models also give the clock
pins' minimum pulse width and minimum period (8.065 ns for ``clk`` at the
slow corner in stepping A, 7.908 ns in steppings B and C and 8.434 ns in the
derivative, by the kit's Liberty). The router writes the abstract, the
netlists and the models. OpenROAD's OpenRCX extracts the parasitics, as the
sign-off does. The models, like the flow, use the kit's cell libraries. The
sign-off times the block with the flow scripts' copy of the standard-cell
Liberty, an older revision with slightly lower pin capacitances, so the
models' slacks can differ slightly from the sign-off's.

``make views`` then reads the abstract, every Liberty file and both netlists
back in OpenROAD, and holds their ports, directions and bus widths to the
RTL's top module (``scripts/check_views.py``). It also checks that the supply
pins lie on TopMetal1 alone and nothing lies on TopMetal2, that each model
was made at its own corner and that the corners' delays differ as they
should, that each output's early arcs lie below its late arcs and below the
next slower corner's early arcs, that each parasitics file has its corner's
scale, that the constraints carry the stepping's hold uncertainty and
transition limit, and that the GDS equals the stepping's. Its self-test
damages copies of the views (a pin removed, a direction flipped, a bus
narrowed, a supply taken for a signal, a model of mixed corners, a fast model
with the slow corner's early arcs, a typical model with the fast one's, early
and late arcs swapped, early arcs or all clock-to-output arcs removed, a wrong
scale and the other stepping's constraints), 16 copies in all, and expects
each to fail. The derivative's views are checked the same way with
``--stepping compact``, which holds their constraints to 60 ps of hold
uncertainty and 1.0 ns of transition. On the layouts of 77a0607 every set
of views passed with all 272 port bits, and all 16 damaged copies of each set
failed.

``make views-compare`` holds each model to flat timing of the routed layout
(``scripts/model_timing_compare.py``) in both modes at all three corners.
Both sides are timed in OpenROAD on the mode's hand-off constraints, with the
port budgets taken out. Each input is launched by its clock's edge at the
clock pin and each output is captured at its port with no external delay, so
an input's slack is its required time and an output's arrival is its
clock-to-output time. The flat side reads the routed DEF with the views'
parasitics of the corner, and the other side reads the model in a wrapper.
Both carry the block's clock uncertainty, which the models' setup and hold
arcs leave out, and its derates, which act on the clock-to-output arcs alone.
The one-cycle bound on the reset inputs is timed with the clock latency
counted, because a model times every arc from its clock pin. The models'
reset arcs are therefore looser than the block's own bound, by about the
shortest clock tree path (2.2 ns towards ``clk`` and 0.6 ns towards
``fe_clk`` at the slow corner), and that bound is held by the sign-off alone.
The comparison fails where a model is more than 5 ps optimistic or more than
50 ps pessimistic, and on a missing file or a line that it cannot read.

On the layouts of 77a0607 the models of steppings A and B and of the
derivative passed in both modes at every corner. The differences of the
functional models, model minus flat, over all ports are:

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - layout
     - corner
     - setup
     - hold
     - late clock to output
     - early clock to output
   * - stepping A
     - slow
     - -0.9 to +0.5 ps
     - -0.9 to +38.9 ps
     - -0.8 to +8.0 ps
     - -6.4 to +2.1 ps
   * - stepping A
     - typical
     - -13.3 to +1.5 ps
     - 0.0 to +24.8 ps
     - -0.2 to +2.8 ps
     - -2.4 to +1.3 ps
   * - stepping A
     - fast
     - -9.7 to +0.7 ps
     - -0.1 to +15.9 ps
     - +0.3 to +5.3 ps
     - -4.2 to +0.8 ps
   * - stepping B
     - slow
     - -0.9 to +0.5 ps
     - -0.9 to +38.9 ps
     - -1.2 to +7.6 ps
     - -6.3 to +2.1 ps
   * - stepping B
     - typical
     - -13.4 to +1.4 ps
     - 0.0 to +24.8 ps
     - +0.1 to +2.3 ps
     - -2.4 to +1.2 ps
   * - stepping B
     - fast
     - -10.0 to +0.7 ps
     - -0.1 to +15.9 ps
     - -0.1 to +4.9 ps
     - -4.2 to +0.9 ps
   * - derivative
     - slow
     - -11.8 to +0.6 ps
     - -0.9 to +41.8 ps
     - -0.9 to +8.3 ps
     - -8.1 to +0.6 ps
   * - derivative
     - typical
     - -1.3 to +0.9 ps
     - -0.2 to +26.2 ps
     - -0.2 to +2.8 ps
     - -3.2 to +0.9 ps
   * - derivative
     - fast
     - -8.4 to +0.7 ps
     - -0.2 to +16.9 ps
     - +0.1 to +4.4 ps
     - -3.9 to +0.6 ps

A positive setup difference, a negative hold difference, a negative late or a
positive early difference makes a model optimistic. No model of steppings A
and B is more than 2.1 ps optimistic (the early arrival of ``sym_data[7]`` at
the slow corner), and none of the derivative more than 0.9 ps. The largest
difference is on the safe side in all three: the models ask ``est_valid`` to
be held 38.9 ps longer than flat timing does at the slow corner in steppings
A and B (24.8 ps typical, 15.9 ps fast), and 41.8 ps in the derivative. We
have not traced that path in the two timers. Without ``est_valid`` the hold
arcs agree within 14.9 ps in steppings A and B and 17.8 ps in the derivative,
and the setup arcs within 13.4 and 11.8 ps. The scan shift models came within
0.1 ps of these figures. Stepping C's models were not compared on the
layout of 77a0607.

Stepping C
----------

Stepping C is stepping B's routed layout with a change in metal and via layers
only, made on stepping B's spare cells. Its outline, pins, supply pins,
blockages, port budgets, clocks, resets and modes are stepping B's, and so are
its cells and their places, fill included. It is timed with stepping B's
constraints of both modes and held to stepping B's limits. The layout of
release 1.6 replaces those of releases 1.4 and 1.5, which left nine pins over
the 1.0 ns transition limit; on it no pin is over a limit (the run record
Release 1.6).

What software sees
~~~~~~~~~~~~~~~~~~

Two register fields differ from the other steppings. The Voltri-PIC interface
(section Stepping C) gives their rules and the outcome wherever an event meets
a write.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 28 30

   * - address
     - register
     - field
     - steppings A and B, derivative
     - stepping C
   * - 0x00
     - ``ID``
     - [15:8]
     - 0x01
     - 0x02
   * - 0x02
     - ``STATUS``
     - [3] error
     - 0, writes ignored
     - set by an event of ``LATE_WINDOW``, ``ABANDONED``, ``RES_DROP`` or
       ``SYM_DROP``, cleared by a write to ``STATUS``

A driver reads ``ID`` once to tell the steppings apart. On stepping C it polls
``STATUS`` once a frame, and when ``STATUS[3]`` is 1 it first writes
``STATUS`` and then reads the four counters. In that order an event that comes
after the counters are read sets the bit again, while the other order can
clear the bit for an event that the counters took after they were read. The
same driver runs on the other steppings, which ignore the write.

Masks, clock and scan
~~~~~~~~~~~~~~~~~~~~~

Stepping C keeps stepping B's cells in their places, so it needs only new
metal and via masks. It changes seven: Metal1, Via1, Metal2, Via2, Metal3,
Via3 and Metal4. Via4, Metal5, TopVia1, TopMetal1 and every base layer are
stepping B's. Against stepping B, 72 nets changed, 26 of them new, with
6.8 mm of wire added (4.2 mm on Metal4, 2.5 mm on Metal3) and 1.3 mm removed
(own check ``eco-c-layers`` on the layout of release 1.6).

The change adds one flip-flop, stepping B's spare ``spare_c110_flop_1``, on
the ungated ``clk``. It is one more sink on a leaf of the clock tree
(``clknet_leaf_19_clk``, two sinks before), whose cells and places are
stepping B's. On the layout of release 1.6 its own clock check (``make
clock-check-c``) reads an insertion delay of 2.804 ns and a skew of 0.529 ns
at the slow corner and 1.233 and 0.264 ns at the fast one, over 21,782 sinks,
the new flip-flop among them.

The new flip-flop is scanned. It joins chain 2, between
``u_sequencer.reg_rdata[7]`` and ``reg_rdata[11]``, which grows from 3,111 to
3,112 flip-flops, while the other chains keep stepping B's lengths, as the
scan flush traced them on stepping C's routed netlist (``make
scan-shift-c``). A tester's pattern for chain 2 is one bit longer than
stepping B's.

Spares left for later changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stepping B's spare cells stand in 164 clusters on a 175 um grid over the
standard-cell area, outside the macros' halos and the channels. Each cluster
holds two scan flip-flops (``sg13g2_sdfrbp_1``, with Q and Q_N) and ten gates
(three AND-OR gates ``sg13g2_a21oi_1`` and one each of NAND, NOR, inverter,
buffer, multiplexer, OR-AND and XOR), each with a ``sg13g2_tielo`` of its own
that ties all its inputs low (the Voltri-PIC plan, section Spare cells). The
1,968 spares and their 1,968 tie cells take 52,966 um2, 1.93% of stepping
B's cell area (own check ``spare-check``). A spare is named
``spare_c<cluster>_<kind>_<index>``, and its tie cell and tie net add
``_tie`` and ``_tied``. Stepping C uses 26 spares (the new flip-flop, 15 gates
and 10 repeaters on the nets that its branches would slow): one flip-flop,
nine AND-OR gates, three NAND, four NOR, four inverters, four multiplexers and
one buffer, in clusters 097, 109, 110, 122, 123 and 139. The other 1,942 stay
tied for later metal-only changes (own check ``spare-check-c``): 327
flip-flops, 483 AND-OR gates, 161 NAND, 160 NOR, 160 inverters, 163 buffers,
160 multiplexers, 164 OR-AND and 164 XOR gates. A used spare keeps its name,
and its tie cell stays in place with its output open.

Views
~~~~~

Stepping C's views lie in ``build/pic_c/views``, with the same file names as
the other steppings' (section Hand-off views), and its libraries are named
``pic_c_func_slow_1p08V_125C`` and so on. ``make views`` builds them with
those of steppings A and B, and ``make views-c`` alone. The abstract's pins
and the port budgets are stepping B's, so stepping C's views, with their own
timing models, take the place of stepping B's in the chip. On the layout of
77a0607 they passed their check with all 272 port bits, held to the patched
RTL's top module, and all 16 damaged copies failed. Their clock figures are
stepping B's (section Clocks).
