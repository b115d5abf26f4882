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
uncertainty to 60 ps and cuts the transition limit to 1.0 ns. The outline,
pins, clock tree, SRAMs and flip-flops are the same in both. Where the two
steppings differ, the tables give both. The figures are those of release
1.1, from the layouts that its RTL and scripts build (stepping A, and the ECO
of it for stepping B), as signed off in the sign-off runs of the run record
Release 1.1, and from the views made from them. Release 1.1 added clock gates
for power and changed no port, pin or timing budget of release 1.0.

Release 1.2 adds a derivative, ``pic_compact``, made from the same RTL 1.1 in
a smaller outline. It has the same ports, pin edges, macros, clocks, modes and
port budgets, and it is closed directly at stepping B's limits with stepping
B's constraints, so it has no ECO and one set of views. Its figures stand
beside the main design's below. They come from its routed layout at commit
d75225c (``make gds LAYOUT=pic_compact``, routed DEF with SHA-256 b3be8b36),
from the views made from it, and from the sign-off run C1 of that layout,
which gave SIGNOFF PASS.

Release 1.3 adds stepping C, stepping B's layout with a change in metal and via
layers only, which software sees in two register fields (section Stepping C).
For such changes stepping B now carries spare cells. They are tied off and on
no clock tree or scan chain, so stepping B's pins, clock tree and chains stay
as they were. The figures of stepping B in the sections below are release
1.1's, and the run record Spare cells in stepping B gives them before and
after the spares.

Outline and pins
----------------

The outline is 3039.36 by 2026.08 um. Every signal pin lies on the block's
edge, as a shape 0.2 um wide and 0.72 um deep, on Metal2 on the north and
south edges and on Metal3 on the east and west edges. The positions below are
the pins' centres, measured along the edge from the southwest corner, in the
abstracts of both steppings, which place every pin alike. They are the
centres in release 1.1's routed layout (routed DEF with SHA-256 da00f101),
which the main design's build for release 1.2 gives byte for byte. On the
east edge the two groups share the span from 722 to 745 um, where the pin
placer mixed their pins.

The derivative's outline is 2800.80 by 1867.32 um (5,229,990 um2), with a core
of 2777.76 by 1844.64 um. Its pins have the same shapes and layers and keep
the same edges and order, and the last column gives their centres, measured
the same way on its routed DEF. The floorplan gives each group its edge or a
span of it, and the pin placer chooses the positions inside, so they differ
from the main design's.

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
(``scripts/clock_check.py``, run by ``make views-clock``) over all 21,711
sinks, with the 5% derates and no pessimism removal, on the parasitics of
each layout's hand-off views. The timing models give the clock tree path of
each clock pin, shortest to longest, below at a sharp edge on the pin. With
the slowest edge in the models' tables (1.49 ns in stepping A, 0.99 ns in
stepping B and in the derivative) the longest ``clk`` path at the slow corner
grows to 2.82 ns (A), 2.76 ns (B) and 2.65 ns (derivative).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - figure
     - A, slow
     - A, fast
     - B, slow
     - B, fast
     - derivative, slow
     - derivative, fast
   * - ``clk`` insertion, latest sink
     - 2.67 ns
     - 1.15 ns
     - 2.69 ns
     - 1.15 ns
     - 2.57 ns
     - 1.16 ns
   * - ``clk`` skew
     - 0.56 ns
     - 0.26 ns
     - 0.57 ns
     - 0.26 ns
     - 0.51 ns
     - 0.28 ns
   * - ``clk`` clock tree path in the models
     - 2.079 to 2.460 ns
     - 0.892 to 1.063 ns
     - 2.079 to 2.471 ns
     - 0.892 to 1.063 ns
     - 1.971 to 2.361 ns
     - 0.874 to 1.080 ns
   * - ``fe_clk`` clock tree path in the models
     - 0.610 to 0.658 ns
     - 0.282 to 0.314 ns
     - 0.610 to 0.658 ns
     - 0.282 to 0.314 ns
     - 0.721 to 0.804 ns
     - 0.318 to 0.363 ns
   * - worst clock slew, both modes
     - 0.206 ns
     - 0.115 ns
     - 0.206 ns
     - 0.115 ns
     - 0.234 ns
     - 0.132 ns

At the typical corner the models give 1.328 to 1.566 ns on ``clk`` in both
steppings and 0.399 to 0.442 ns on ``fe_clk``, and 1.285 to 1.538 ns and 0.465
to 0.525 ns in the derivative. No SRAM clock pin is more than 0.09 ns ahead of
the registers' mean arrival. The ECO changed no clock-tree cell or net, and
the two steppings' slow-corner figures differ by up to 12 ps. The flow's own
extraction per corner reads 2.68 ns of insertion and 0.56 ns of skew at the
slow corner for stepping A (``make clock-check``). The skew is larger than
release 1.0's 0.47 ns because the registers behind the symbol unit's new store
gates lie one gate and one tree level deeper than the unit's other registers.

The derivative's tree differs from the main design's. It is built of
four-drive buffers and up, with every level on the double-width rule, and it
is evened out by its arrivals after routing. The derivative holds its skew to
0.54 ns, and the main design's tree gave it 0.58 to 0.59 ns (the run record
Derivative floorplans, section Clock tree). Its insertion and its skew are
both smaller than the main design's. Its own clock check on the flow's
extraction per corner (``make clock-check LAYOUT=pic_compact``, run by
``make own-checks LAYOUT=pic_compact`` on the layout of d75225c) reads:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - derivative, routed layout
     - slow
     - fast
   * - ``clk`` insertion, latest sink
     - 2.565 ns
     - 1.162 ns
   * - earliest sink
     - 2.059 ns
     - 0.886 ns
   * - ``clk`` skew
     - 0.506 ns
     - 0.275 ns
   * - spread of the late arrivals
     - 0.242 ns
     - 0.150 ns
   * - register mean
     - 2.441 ns
     - 1.057 ns
   * - SRAM clock pins against the register mean
     - 0.042 ns late to 0.065 ns early
     - 0.028 ns late to 0.014 ns early
   * - worst clock slew, both modes
     - 0.235 ns
     - 0.131 ns

The latest ``clk`` sink at the slow corner is 435 ps under the 3.0 ns limit on
the flow's extraction and 433 ps under it on the views' parasitics. The skew
is 34 ps under the derivative's aim of 0.54 ns on the flow's extraction and
31 ps under it on the views' parasitics.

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
block from port to port. The block was signed off with an sg13g2_buf_4
driving every input and 20 fF on every output. The timing models leave the
input drive out, since the chip's own drivers take its place, and give the
setup and hold at each input pin and the delay to each output pin against
the block's ``clk`` or ``fe_clk`` pin. Because the tree inside is long, the
inputs on ``clk`` need hold time after the edge at the pin, up to 1.69 ns at
the slow corner and 0.75 ns at the fast one (``est_data[15]``, both steppings,
at zero slews; up to 2.07 ns in stepping A and 1.99 ns in stepping B at slow
with the slowest slews in the tables), which the chip meets by balancing the
pin as above.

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
   :widths: 16 16 28 20 20

   * - chains
     - clock
     - flip-flops (stepping A)
     - stepping B
     - derivative
   * - 0 to 6
     - ``clk``
     - 3,100 or 3,101 each
     - the same
     - the same
   * - 7
     - ``fe_clk``
     - 59
     - the same
     - the same

The chain lengths come from the scan flush (``make scan-shift``) on each
stepping's routed netlist in the release run, which traced the eight chains
and flushed a pattern through them in shift mode on both. The ECO keeps every
flip-flop, so the chains stay the same. The derivative's chains are stitched
by location in its own placement. The scan flush on its routed netlist of
d75225c (``make scan-shift``, run by ``make own-checks LAYOUT=pic_compact``)
traced 21,760 flip-flops in eight chains, six of 3,100, one of 3,101 and one
of 59 on ``fe_clk``, and flushed them over 6,266 shifts.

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
the chip's drop down to our straps add up within it. In the release run of
release 1.1 the block dropped at most 0.711 mV (0.059%) on VDD and 0.654 mV on
VSS, about 2% of the limit, with the drop check given the workload's 61.2 mW
instance by instance. Sign-off run A1 gave the same figures from identical
drop and power files. The chip's grid down to the TopMetal2 straps may
therefore take the remaining 2.94%.

The drop analysis assumes the chip's TopMetal2 straps run east to west over
the block at a pitch of 180 um, one VDD and one VSS strap in each pitch. The
first VDD strap lies 30 um above the block's south edge, and each VSS strap
lies 90 um above its VDD strap. The block is fed at every point where such a
strap crosses one of its own TopMetal1 straps of the same net, which gives 504
(VDD) or 462 (VSS) feed points. The derivative's die is lower, so 11 VDD and
10 VSS straps of the same grid cross its 39 straps of each rail, which gives
429 (VDD) or 390 (VSS) feed points. ``scripts/supply_sources.py`` writes these
points from the routed DEF into each sign-off configuration. On the
derivative's layout of d75225c it gives the same points as its configuration
holds, and the sign-off run C1 fed the drop check at them. A chip grid with
a wider pitch gives the block fewer feed points and more drop.

The worst drop follows the current of single rail crossings, not the total
power. Each Metal1 rail reaches the TopMetal1 straps of its net every 72 um
through a stack of vias of about 20 ohm, a figure fitted to the drop and the
current at 9,325 of the VDD stacks in the release run. The worst VDD point lies
midway between two stacks that carry 31.4 and 31.6 uA. Of its 0.711 mV, about
0.63 mV falls across the stack, 0.07 mV along the rail and 0.01 mV on the
straps from the feed points. It lies 70 um from the nearest feed point, while
the point farthest from any feed point (101 um) drops 0.25 mV. The 35 cells on
its 72 um of rail draw 36.8 uA, mostly leaf buffers of the ungated clock tree
(``clkbuf_leaf_476_clk``, 7.6 uA) and registers of the regeneration sum, whose
power release 1.1 left as it was (the run record Layout 1.1, section Power).
The clock gates halved the average drop, but the busiest stacks, beside such
buffers and registers, carry as much current as in release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1
     - release 1.0
     - derivative
   * - workload power
     - 61.2 mW
     - 117.6 mW
     - 61.0 mW
   * - worst drop, VDD / VSS
     - 0.711 / 0.654 mV
     - 0.680 / 0.706 mV
     - 0.777 / 0.731 mV
   * - average drop, VDD / VSS
     - 0.114 / 0.116 mV
     - 0.216 / 0.219 mV
     - 0.138 / 0.141 mV
   * - current of a VDD via stack, median / largest
     - 3.8 / 37.1 uA
     - 9.6 / 34.9 uA
     - 4.3 / 36.4 uA

Release 1.0's 0.71 mV was therefore another point, on VSS, beside a large
clock-tree buffer and regeneration registers, with stacks at 31.6 and
32.6 uA. Its figures come from the release run of de2f426 (the run record
Release 1.0), which built release 1.0's layout from the same RTL and scripts
and gave the same sign-off figures. ``scripts/drop_report.py`` prints these
figures from a sign-off run's drop and power files and the routed layout.

In the sign-off run C1 the derivative drew 61.0 mW on the workload and dropped
at most 0.777 mV (0.065%) on VDD and 0.731 mV (0.061%) on VSS, so the chip's
grid above it may take the remaining 2.93%. The drop report of that run (``make drop-report
LAYOUT=pic_compact``) places the worst VDD point among registers of the
regeneration sum, at (1879.7, 295.3) um, between two rail via stacks that
carry 35.0 and 30.4 uA. The 21 cells on its 72 um of rail draw 43.6 uA, of
which the leaf buffer ``clkbuf_leaf_426_clk`` takes 7.6 uA and each of the
regeneration sum's registers up to 5.2 uA. The fit over 7,621 VDD stacks gives
about 20 ohm a stack again, so most of the drop falls across the two stacks,
as in release 1.1. The point lies 88 um from the nearest feed point, while the
point farthest from any feed point (97 um) drops 0.11 mV. The worst VSS point
lies about 120 um east of it, on a rail span of the same kind. The derivative
draws about the same power from a die 15% smaller, so its stacks carry more
current (4.3 uA at the median) and its worst rail span draws 43.6 uA against
release 1.1's 36.8 uA. Its drop is therefore higher at the same power.

Blockages
---------

The abstract blocks Metal1 to TopMetal1 over the whole outline, and the pins
and supply straps lie within those blockages. The chip may route over the
block only on TopMetal2, where it must draw its supply straps as above.
Signal pins are reached from outside the outline, on their own layer.

Metal density
-------------

The block carries no metal or active fill. Over its outline the kit's density
rules find every metal and Activ below their minimum density: Metal1 28%,
Metal2 13%, Metal3 18%, Metal4 14%, Metal5 10% against 35%, TopMetal1 6%
against 25%, and Activ 34.9% against 35% (run record Metal density of
stepping C). Because the abstract blocks Metal1 to TopMetal1 over the whole
outline, the chip's fill step must be told to fill inside the block's outline
on those layers, keeping the kit's fill spacing to the block's own shapes. The
block's timing was signed off without fill, so the chip's timing must be run
again with the fill extracted.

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
     - made and checked on the 1.1 layouts (c0fc674)
   * - B
     - ``build/pic_b/views``
     - the ECO layout (``build/pic_b/eco``)
     - ``pic_func_b.sdc``, ``pic_shift_b.sdc``
     - made and checked on the 1.1 layouts (c0fc674)
   * - C
     - ``build/pic_c/views``
     - the metal-only ECO layout (``build/pic_c/eco``)
     - ``pic_func_b.sdc``, ``pic_shift_b.sdc``
     - made and checked on the layout of run 1.3-C1 (92e1640)
   * - derivative
     - ``build/pic_compact/views``
     - the routed layout (``build/pic_compact/route``)
     - ``pic_func_b.sdc``, ``pic_shift_b.sdc``
     - made and checked on the layout of d75225c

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
pins' minimum pulse width and minimum period (8.357 ns for ``clk`` at the slow
corner in stepping A, 8.142 ns in stepping B and 8.329 ns in the derivative,
by the kit's Liberty). The router writes the abstract, the netlists and the
models. OpenROAD's OpenRCX extracts the parasitics, as the sign-off does. The
models, like the flow, use the kit's cell libraries. The sign-off times the
block with the flow scripts' copy of the standard-cell Liberty, an older
revision with slightly lower pin capacitances. On the kit's files and the
sign-off's parasitics the worst setup slack of stepping A at the slow corner
reads +0.325 ns, against +0.485 ns at sign-off (the run record Layout 1.1,
section Flow against sign-off).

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
uncertainty and 1.0 ns of transition. On the layout of d75225c its views
passed with all 272 port bits, and all 16 damaged copies failed.

``make views-compare`` holds each functional model to flat timing of the
routed layout (``scripts/model_timing_compare.py``) at all three corners. Both
sides are timed in OpenROAD on the mode's hand-off constraints, with the port
budgets taken out. Each input is launched by its clock's edge at the clock pin
and each output is captured at its port with no external delay, so an input's
slack is its required time and an output's arrival is its clock-to-output
time. The flat side reads the routed DEF with the views' parasitics of the
corner, and the other side reads the model in a wrapper. Both carry the
block's clock uncertainty, which the models' setup and hold arcs leave out,
and its derates, which act on the clock-to-output arcs alone. The one-cycle
bound on the reset inputs is timed with the clock latency counted, because a
model times every arc from its clock pin. The models' reset arcs are therefore
looser than the block's own bound, by about 2.1 ns towards ``clk`` and 0.6 ns
towards ``fe_clk``, and that bound is held by the sign-off alone. On release
1.1's layouts and the derivative's the differences, model minus flat, over all
ports are:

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
     - -2.3 to +1.2 ps
     - -0.4 to +39.7 ps
     - -0.1 to +9.1 ps
     - -4.1 to +1.9 ps
   * - stepping A
     - typical
     - -0.2 to +1.6 ps
     - -0.2 to +25.4 ps
     - +0.4 to +3.2 ps
     - -2.0 to +1.2 ps
   * - stepping A
     - fast
     - -6.8 to +0.9 ps
     - -0.1 to +16.1 ps
     - +0.1 to +2.2 ps
     - -1.7 to +0.9 ps
   * - stepping B
     - slow
     - -2.3 to +1.2 ps
     - -0.4 to +39.7 ps
     - -0.4 to +9.1 ps
     - -4.1 to +1.9 ps
   * - stepping B
     - typical
     - -0.2 to +1.6 ps
     - -0.2 to +25.4 ps
     - -0.1 to +2.8 ps
     - -2.0 to +1.2 ps
   * - stepping B
     - fast
     - -6.8 to +0.9 ps
     - -0.1 to +16.1 ps
     - -0.2 to +1.9 ps
     - -1.7 to +0.9 ps
   * - derivative
     - slow
     - -15.3 to +1.8 ps
     - -1.5 to +22.1 ps
     - -0.5 to +7.8 ps
     - -8.7 to +1.3 ps
   * - derivative
     - typical
     - -7.8 to +0.9 ps
     - -0.2 to +11.8 ps
     - -0.2 to +19.6 ps
     - -18.1 to +0.9 ps
   * - derivative
     - fast
     - -2.1 to +0.9 ps
     - -0.2 to +4.0 ps
     - -0.1 to +1.9 ps
     - -2.2 to +0.6 ps

A positive setup difference, a negative hold difference, a negative late or a
positive early difference makes a model optimistic. No model is more than 1.9
ps optimistic (the early arrival of ``sym_data[9]`` at the slow corner). The
largest difference is on the safe side: the models ask ``est_valid`` to be
held 39.7 ps longer than flat timing does at the slow corner. The router's
timer, which writes the models, reads that path into the symbol unit's
estimate buffer 38 ps faster than OpenROAD does, 33 ps of it in one ``a22oi``
gate, and its own flat timing of the port gives the model's figure. Without
``est_valid`` the hold arcs agree within 9.0 ps and the setup arcs within 6.8
ps. ``make views-compare`` now compares both modes of every view set, stepping B
included. The scan shift models of steppings A and B and of the derivative came
within 0.2 ps of these figures, and stepping B's layout with its spare cells
(routed DEF SHA-256 610d9868...) gave the functional figures of the table
within 0.1 ps, in both modes at every corner. The comparison fails where a model is more than 5 ps
optimistic or more than 50 ps pessimistic, and on a missing file or a line
that it cannot read. With the fast model in place of the slow one it failed on
the model's name and corner and on every figure, by up to 3.15 ns. Release
1.0's figures (6 ps on setup and hold and 5 ps on clock to output, stepping A
at the slow corner) came from a comparison that left no script, and this one
replaces them.

In the derivative no model is more than 1.8 ps optimistic (the setup of
``reg_wdata[14]`` at the slow corner). Its largest difference is also a hold
on the safe side, at another port: the models ask ``reg_wdata[23]`` to be held
22.1 ps longer than flat timing does at the slow corner (10.1 ps typical,
1.6 ps fast), and they ask 15.3 ps more setup of the same input there. Next
come 19.6 ps on the late and 18.1 ps on the early clock to output of
``reg_rdata[29]``, both pessimistic and at the typical corner alone (at most
2.8 ps at the other two corners). We have not traced these paths in the two
timers. All lie within the comparison's bounds. The derivative's scan shift
models were not compared.

Stepping C
----------

Stepping C is stepping B's routed layout with a change in metal and via layers
only, made on stepping B's spare cells. Its outline, pins, supply pins,
blockages, port budgets, clocks, resets and modes are stepping B's, and so are
its cells and their places, fill included. It is timed with stepping B's
constraints of both modes and signed off at stepping B's limits.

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
metal and via masks. The aim was five, Metal1, Via1, Metal2, Via2 and Metal3,
with Via3 and everything above unchanged, and the layout meets it: against
stepping B, 55 nets changed on Metal1 to Metal3 and their vias, with about
4.0 mm of wire added (1.9 mm on Metal2, 2.2 mm on Metal3), and Via3, Metal4,
Via4, Metal5, TopVia1 and TopMetal1 are unchanged (run record Stepping C).

The change adds one flip-flop, a spare of stepping B, on the ungated ``clk``.
It is one more sink on a leaf of the clock tree (``clknet_leaf_45_clk``, five
sinks before), whose cells and places are stepping B's. Its own clock check
reads an insertion delay of 2.696 ns and a skew of 0.574 ns at the slow corner
and 1.151 and 0.265 ns at the fast one, as stepping B's, and the new
flip-flop's clock arrives at 2.518 ns (slow, late).

The new flip-flop is scanned. It joins chain 1, between
``u_sequencer.last_window[3]`` and ``last_window[2]``, which grows from 3,100
to 3,101 flip-flops, while the other chains keep stepping B's lengths (3,100
or 3,101 on ``clk``, 59 on ``fe_clk``), as the scan flush traced them on
stepping C's routed netlist. A tester's pattern for chain 1 is one bit longer
than stepping B's.

Spares left for later changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stepping B's spare cells stand in 164 clusters on a 175 um grid over the
standard-cell area, outside the macros' halos and the channels. Each cluster
holds two scan flip-flops (``sg13g2_sdfrbp_1``, with Q and Q_N) and ten gates
(three AND-OR gates ``sg13g2_a21oi_1`` and one each of NAND, NOR, inverter,
buffer, multiplexer, OR-AND and XOR), each with a ``sg13g2_tielo`` of its own
that ties all its inputs low (the Voltri-PIC plan, section Spare cells). The
3,936 cells take 52,966 um2, 1.95% of stepping B's cell area (run record Spare
cells in stepping B). A spare is named ``spare_c<cluster>_<kind>_<index>``,
and its tie cell and tie net add ``_tie`` and ``_tied``. Stepping C uses 18
spares near the sequencer's register block (one flip-flop, eight AND-OR gates,
two NAND, two NOR, one inverter, three multiplexers and one buffer, in clusters
122, 137 and 138), and the other 1,950 stay for later metal-only changes: 327
flip-flops, 484 AND-OR gates, 162 NAND, 162 NOR, 163 inverters, 163 buffers,
161 multiplexers, 164 OR-AND and 164 XOR gates. A
used spare keeps its name, and its tie cell stays in place with its output
open.

Views
~~~~~

Stepping C's views lie in ``build/pic_c/views``, with the same file names as
the other steppings' (section Hand-off views), and its libraries are named
``pic_c_func_slow_1p08V_125C`` and so on. ``make views`` builds them with
those of steppings A and B, and ``make views-c`` alone. The abstract's pins
and the port budgets are stepping B's, so stepping C's views, with their own
timing models, take the place of stepping B's in the chip.

The rules for stepping C's views were first tried on a stand-in, stepping B's
layout of release 1.2. Stepping C's own views were then made by ``make views-c``
at 92e1640 on the layout of run 1.3-C1 (routed DEF SHA-256 33db96ce...). They
passed their check with all 272 port bits, held to the patched RTL's top
module, and all 16 damaged copies failed. ``make views-compare-c`` passed in
both modes at every corner: the models' differences from flat timing equal
stepping B's in the table of section Hand-off views within 0.1 ps, with no
model more than 1.9 ps optimistic (the early arrival of ``sym_data[9]`` at the
slow corner) and the largest pessimism the 39.7 ps hold of ``est_valid``.
``make views-clock-c`` on the views' parasitics read 21,712 sinks of ``clk``
(stepping B's 21,711 and the new flip-flop), an insertion delay of 2.685 ns
and a skew of 0.572 ns at the slow corner, 1.145 and 0.262 ns at the fast one,
and a worst clock slew of 0.206 ns, stepping B's figures to two digits.
