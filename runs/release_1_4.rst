Release 1.4
===========

Release 1.4 lays out every level again from RTL 1.2, which mends four defects of RTL 1.1 (run
record RTL changes after the freeze, section RTL 1.2), and measures the window goal on the worst
legal load, where it is missed (run record Window throughput on the worst legal load). Stepping
A and the derivative are new layouts with the same outlines, macro slots, grids and scripts,
stepping B is stepping A's new layout after the same ECO with its spares, and stepping C is the
same metal-only change, made again on stepping B's new spares. Each level was signed off once,
in the working tree, with ``--record`` and without the release bars, which the open goal fails.

Pins
----

The first layouts of RTL 1.2 (a468f31 and 95313e1) let the pin placer choose every pin within
its group's edge, as each layout had done since release 1.0. Since the netlist had changed, it
chose other places: ``clk`` at 148.3 um on the south edge in place of 240.5 um, the residual
group at 398 to 499 um and the soft-symbol group at 722 to 801 um on the east edge in place of
379 to 745 and 722 to 1,233 um, the front end at 1,155 to 1,725 um in place of 1,146 to 1,722 um,
and the scan pins up to 2,650 um in place of 2,924 um; the derivative's east groups moved as
much. These are the positions that the integration notes give the chip, so a bug-fix layout must
keep them.

Release 1.3's layouts were rebuilt from 94da1b1 in a second work tree up to routing: stepping A's
routed DEF came out byte-identical to release 1.1's (SHA-256 da00f101...) and the derivative's
to release 1.2's (b3be8b36...). ``scripts/pin_table.py`` wrote their signal pins as the tables
``flow/pins/pic.pins`` and ``flow/pins/pic_compact.pins`` (272 pins each, the same as the placed
DEFs' pins), and the floorplan now places every signal pin from the layout's table, and the scan
stitching keeps the scan pins where the table puts them (77a0607). Every layout below was built
at 77a0607. The own check ``pin-check`` held all 272 pins of stepping A's and the derivative's
routed layouts to their tables, and its self-test failed on a pin moved by one site and on a lost
pin. With ``clk`` back at the west corner the main design's tree reads 2.804 ns of insertion and
0.532 ns of skew at the slow corner (the first layout of RTL 1.2, with ``clk`` at 148 um: 2.938
and 0.561 ns).

Layouts
-------

All four were built in the working tree at 77a0607 with 8 threads: ``make gds`` and ``make gds
LAYOUT=pic_compact`` side by side in about five minutes, then ``make gds-b`` and ``make gds-c``
(the patch finder included) in about fifteen. Their routed DEFs are the hashes of
``runs/release_1_4_layouts.sha256``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - level
     - layout
   * - stepping A
     - router's timer after routing: setup +0.584 ns (func, slow), hold +0.029 ns (fast); 0 router
       violations, 0 antenna violations
   * - derivative
     - router's timer after routing: setup +0.119 ns, hold +0.004 ns at 60 ps of hold uncertainty;
       0 router violations, 0 antenna violations
   * - stepping B
     - 100 slew misses over 1.0 ns found, 23 cells resized for them, 6 hold endpoints under the
       margin with 6 hold buffers; in all 115 cells added, 18 resized, 134 moved, one SRAM antenna
       diode; 3,936 spares and tie cells in 164 clusters, 1.93% of the cell area; setup (func,
       slow) +0.584 ns before and +0.685 ns after by the router's timer
   * - stepping C
     - the change mapped onto stepping B's spares: the new register on ``spare_c110_flop_1``,
       116.5 um from the read-data registers, on clock leaf ``clknet_leaf_19_clk`` (two sinks,
       latest 2.664 ns against the tree's 2.804 ns), core reset leaf ``core_reset_tree_535_out``
       (7 loads), scan hop ``reg_rdata[7]`` to ``reg_rdata[11]`` on chain 2; 15 gates and 7
       repeaters on spares of clusters 097, 109, 110, 111, 122, 123, 124 and 138, the farthest
       gate 287 um from its target; 64 changed nets; 0 router violations, 0 wiring faults, 0
       antenna violations

Stepping C's change needs Metal4 and Via3 as it did on the first layout of RTL 1.2 (a468f31):
the read-data registers stand up to 400 um from the logic that drives them, and the gates and
their repeaters lie between. On that layout a route held to Metal1 to Metal3 had left 270
router violations, and the cuts of the old wires left stubs up to their vias to Metal4.

Stepping C's layer comparison with stepping B (own check ``eco-c-layers``, 17:52):

.. code-block:: text

   components: 413560 before, 413560 after, 0 added, 0 removed, 0 moved or changed
   nets: 161712 before, 161735 after, 23 new, 0 gone
   layer        nets  shapes +  shapes -  wire + um  wire - um
   Metal1         64       103       115       6.41      33.08
   Via1           61        84        51       0.00       0.00
   Metal2         62       270       134      78.19      71.72
   Via2           52        86        35       0.00       0.00
   Metal3         52       380        69    2739.28     385.92
   Via3           39       110         8       0.00       0.00
   Metal4         39       188        39    3624.12     738.32
   layers changed: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
   nets changed: 65

About 6.4 mm of wire is added, nearly all of it on Metal3 and Metal4, and Via4 to TopMetal1 are
unchanged.

Own checks
----------

Every own check passed on the layouts of 77a0607, but for stepping C's ECO check and its self-test (below):

- stepping A (``make own-checks``): clock-check (2.804 ns insertion and 0.532 ns skew at the slow
  corner, 1.233 and 0.264 ns at the fast one, clock slew 0.173 ns), control-trees (``scan_en``
  2.721 ns in shift at slow, worst slew 0.831 ns; core reset 2.172 ns, worst slew 0.806 ns),
  hold-share (0.53%), layout-check, pin-check and its self-test, scan-shift (8 chains of 3,110,
  3,110, 3,111, 3,109, 3,110, 3,110 and 3,111 on ``clk`` and 59 on ``fe_clk``), gate-reset and
  gatesim-self-test;
- the derivative (``make own-checks LAYOUT=pic_compact``): signoff-compact-config-check,
  clock-check (2.496 ns and 0.435 ns at the slow corner against its 0.54 ns aim, 1.103 and
  0.248 ns fast), control-trees, hold-share (0.80%), layout-check (62.76% start utilization),
  pin-check and its self-test, scan-shift (six chains of 3,110, one of 3,111, 59 on
  ``fe_clk``), gate-reset and gatesim-self-test;
- stepping B (the checks of ``make signoff-b``): signoff-b-config-check, eco-check (0.089% of
  instances moved, 0 frozen cells changed, hold cells 0.52%, setup +0.684 ns at worst over four
  modes and corners, the clock tree as stepping A's), eco-check-self-test (all ten broken inputs
  fail), spare-check (164 clusters, 1,968 spares and 1,968 tie cells, 52,966 um2, 1.93% of the
  cell area, neighbouring clusters 166.2 to 190.7 um apart) and its self-test, scan-shift,
  gate-reset and gatesim-self-test;
- stepping C (``make own-checks-c``): signoff-c-config-check, eco-c-layers (the
  seven layers above) and its self-test, clock-check-c (2.804 ns and 0.532 ns slow, 1.233 and
  0.264 ns fast, 21,782 sinks), spare-check-c (23 spares used with 54 inputs driven, 1,945 still
  tied) and its self-test (all five broken inputs fail), equiv-eco-c (equivalent to the patched
  RTL's netlist), scan-shift-c (chain 2 at 3,112), gate-reset-c, gatesim-self-test-c, eco-c-paths
  and status-proof-c with its self-test passed. eco-c-paths reads the changed paths at:

  .. code-block:: text

     | path end                         | mode  | setup slow, B | setup slow, C | hold fast, B | hold fast, C |
     | reg_rdata[3] D                   | func  | 2.708         | 1.995         | 0.352        | 0.368        |
     | reg_rdata[8] D                   | func  | 2.471         | 2.140         | 0.317        | 0.408        |
     | reg_rdata[9] D                   | func  | 2.167         | 1.896         | 0.318        | 0.403        |
     | spare_c110_flop_1 D (new)        | func  | unconstrained | 0.867         | unconstrained| 0.281        |
     | spare_c110_flop_1 SCD (scan)     | shift | -             | -             | unconstrained| 0.230        |
     | reg_rdata[11] SCD (scan)         | shift | -             | -             | 0.236        | 0.206        |

  eco-check-c and eco-check-self-test-c failed in that run, without a verdict on the layout: the
  own checks were paused while memory was short beside the sign-off runs, and eco-check-c's
  timer then ran past its 1,800 s limit, and one of the self-test's timers was stopped by the
  kernel (exit -9). Run again at 20:48 beside stepping C's sign-off, eco-check-c's setup part failed once more
  without a verdict, a timer stopped by the kernel (exit -9), and
  its self-test was stopped unfinished at 21:26. Its frozen (0 cells changed, only
  ``spare_c110_flop_1`` of stepping B's tied spares clocked), hold-cell (0.52%) and clock parts
  passed.

``make formal`` (mutant 20 of release 1.0, 21 in RTL 1.2's draw: the lane's walk proved by PDR
in 303 s) and ``make formal-survivors`` (survivors 17, 110 and 102 proved, every self-test
failing) passed on RTL 1.2 in the working tree at 77a0607.

Sign-off runs
-------------

Each run was ``signoff run signoff/<level>.toml --record`` in the working tree, one at a time,
after the level's own checks. Stepping A, run 1.4-A1 (16:37 to 17:11), beside the views and
the other levels' own checks:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 28 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  placement    3 of 3 items passed, 92 s
   PASS  structure    7 of 7 items passed, 125 s
   PASS  grid         7 of 7 items passed, 184 s
   PASS  antenna      1 of 1 items passed, 197 s
   PASS  coverage     7 of 7 items passed, 229 s
   PASS  crossings    6 of 6 items passed, 275 s
   PASS  equiv        6 of 6 items passed, 392 s
   PASS  macros       19 of 19 items passed, 495 s
   PASS  parasitics   3 of 3 items passed, 579 s
   PASS  electrical   19 of 19 items passed, 580 s
   PASS  corners      12 of 12 items passed, 589 s
   PASS  slack        39 of 39 items passed, 589 s
   PASS  gatesim      24 of 24 items passed, 723 s
   PASS  mutants      2 of 2 items passed, 800 s
   PASS  exceptions   3 of 3 items passed, 963 s
   PASS  clocks       16 of 16 items passed, 963 s
   PASS  constrained  19 of 19 items passed, 967 s
   PASS  sdc          23 of 23 items passed, 970 s
   PASS  power        4 of 4 items passed, 1090 s
   PASS  routing      6 of 6 items passed, 1461 s
   PASS  ir           2 of 2 items passed, 1690 s
   PASS  lvs          13 of 13 items passed, 1910 s
   PASS  drc          3 of 3 items passed, 1956 s
   PASS  rtl          7 of 7 items passed, 2011 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        3 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pic (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The goal that stays open, in each of the four runs:

.. code-block:: text

   goals | window_cycles_at_16_lanes | fail | 2355 (at most 2300)
   pending: the worst legal load (every user at SF 16, all 64 fingers, a 17/15 split on each
   antenna, no delay on a 16-chip boundary) takes 2,355 cycles a window at 16 lanes (run
   workload_peak) and 2,883 at 24, over 2,300; ...

The derivative, run 1.4-D1 (17:56 to 18:30), passed the same 28 checks and ended

.. code-block:: text

   OPEN  goals        3 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pic_compact (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Stepping B, run 1.4-B1 (19:39 to 20:36, with ``-j 8``), and stepping C, run 1.4-C1 (20:37 to
21:26, with ``-j 8``, after ``make pic-c-sources``), ended

.. code-block:: text

   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN pic_b (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

   OPEN  electrical   17 of 19 items passed, 618 s
   OPEN  goals        4 of 5 items passed, 0 s
   SIGNOFF OPEN pic_c (not signed off): 28 passed; open: electrical, goals; not applicable: rebuilt, levels, faults, record

Stepping C's electrical items are the slew miss of section Found on the way, which
``tb/pending`` lists. Its frozen check passed with the one listed exception, and on the patched
RTL its coverage read 99.75% of lines and 98.65% of branches and its mutants 27 of 30 and 18 of
20.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - A (1.4-A1)
     - B (1.4-B1)
     - C (1.4-C1)
     - derivative (1.4-D1)
   * - setup, func, slow
     - +0.784 ns
     - +0.918 ns
     - +0.918 ns
     - +0.516 ns
   * - hold, fast
     - +0.038 ns
     - +0.042 ns
     - +0.042 ns
     - +0.028 ns
   * - workload power
     - 62.97 mW
     - 62.98 mW
     - 62.99 mW
     - 62.18 mW
   * - clock power
     - 18.77 mW
     - 18.78 mW
     - 18.79 mW
     - 17.36 mW
   * - worst drop, VDD / VSS
     - 0.707 / 0.792 mV
     - 0.707 / 0.792 mV
     - 0.707 / 0.792 mV
     - 0.847 / 1.007 mV
   * - cell area
     - 2,684,621 um2
     - 2,738,630 um2
     - 2,738,630 um2
     - 2,697,138 um2
   * - window cycles, worst legal load
     - 2,355
     - 2,355
     - 2,355
     - 2,355

Against release 1.3, stepping A's setup rose from +0.485 to +0.784 ns and its hold fell from
+0.043 to +0.038 ns, and the workload power rose from 61.24 to 62.97 mW (clock 17.3 to 18.8 mW);
the derivative's power rose from 61.03 to 62.18 mW. The power run is now ``workload_peak``,
whose first 372,752 ns are the workload case, so the figure covers the same stimulus as
before; the rise comes from RTL 1.2 and its new layout, and was not split further by unit.

Found on the way
----------------

Stepping C's first sign-off on the layout with the pin table (17:42 to 17:55) failed frozen:

.. code-block:: text

   FAIL  frozen       8 of 10 items passed, 769 s
           fail clock_tree: 1 changes: spare_c110_flop_1 (was on spare_c110_flop_1_tie.L_LO, is on clkbuf_leaf_19_clk.X)
           fail listed: 1 frozen.except names that match no change: spare_c109_flop_1

Its configuration still named the spare flip-flop that the ECO had chosen on the first layout
of RTL 1.2, and the new layout's ECO chose ``spare_c110_flop_1``. The exception now names it
(fa95c68), and the run was stopped. The next run (19:01 to 19:39) passed frozen, but it had
been started by hand without ``make pic-c-sources``, so the patched bench, model and cases were
missing and the design, bench, coverage, mutants, gate-level, power and drop checks could not
run; ``make signoff-c`` makes them first. It also failed electrical, as the first run had:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 611 s
           fail slew/func/slow_1p08V_125C: 9 pins over; worst spare_c122_nand2_0/A 1.126 ns (at most 1), _182883_/A1 1.126 ns (at most 1)
           fail slew/shift/slow_1p08V_125C: 9 pins over; worst spare_c122_nand2_0/A 1.126 ns (at most 1), _182883_/A1 1.126 ns (at most 1)

The 9 pins lie on two nets of stepping B that the change extends to spare gates of cluster 122:
``_067665_``, driven by an ``o21ai_1`` at (889.9, 1304.1) um with its loads at about (945, 1393)
um, reaches ``spare_c122_nand2_0`` at (816.0, 1540.3) um 275 um from its nearest pin, and
``_067708_``, driven by a ``nand4_1`` at (925.4, 1406.2) um, reaches ``spare_c122_nor2_0`` 236 um
from its nearest pin. The ECO gives an existing net that reaches a spare over more than 200 um a
spare buffer, or two spare inverters, within the first half of the way, and goes on without one
where none is free. The ECO's record lists no repeater for either net, so its search found no
free spare buffer or pair of inverters in the first half of either way that also lay nearer the
gate than the net does. The change used seven spares of clusters 109, 110, 123 and 138 as
repeaters of its other nets. A mend needs the ECO to place such gates nearer their inputs, or to stop where no
repeater is free, and a new metal-only layout; it was not made in this release. Both slew items
stand in ``tb/pending`` with this reason, so stepping C's run 1.4-C1 reads them as open.

Stepping B's sign-off was killed twice by the kernel for lack of memory, at 17:42 and 19:01,
after its checks up to ``sdc`` and ``power`` had passed. The sign-off's own process held 22 to
23 GB, and its DRC, LVS, routing and drop jobs were running beside stepping C's own checks, the
views' comparison with flat timing and, the first time, the survivors' proofs. Stepping C's
sign-off and then stepping B's ran again alone, stepping B's with ``-j 8``.

Hand-off views
--------------

``make views`` and ``make views LAYOUT=pic_compact`` made the hand-off views of all four
levels from the layouts of 77a0607 (16:21 to 16:37). Each set passed its check with all 272 port
bits, stepping C's held to the patched RTL's top module, and all 16 damaged copies of each set
failed. ``make views-clock`` on the views' parasitics read:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ``clk``
     - A
     - B
     - C
     - derivative
   * - insertion, slow
     - 2.805 ns
     - 2.805 ns
     - 2.805 ns
     - 2.500 ns
   * - skew, slow
     - 0.540 ns
     - 0.540 ns
     - 0.540 ns
     - 0.437 ns
   * - insertion, fast
     - 1.234 ns
     - 1.234 ns
     - 1.234 ns
     - 1.108 ns
   * - skew, fast
     - 0.269 ns
     - 0.269 ns
     - 0.269 ns
     - 0.254 ns

``make views-compare`` held stepping A's and the derivative's models of both modes to flat
timing at every corner: no model was more than 2.1 ps optimistic in stepping A (the early
arrival of ``sym_data[7]`` at the slow corner) or 0.9 ps in the derivative, and the largest
pessimism was stepping A's hold of ``est_valid``, 38.9 ps at the slow corner. Stepping B's and stepping C's comparisons were started beside the
sign-off runs and stopped when memory ran short, and were not run again for release 1.4.

Not checked
-----------

``make release`` did not run on a clean clone for release 1.4, and the layouts were not rebuilt a
second time to show that they repeat byte for byte; the hashes are those of the one build in the
working tree. Stepping C's slew miss is open and unmended (above). The models of steppings B and
C were not compared with flat timing. The stricter antenna deck of the sign-off's closing notes
and the kit's density deck did not run on release 1.4's layouts. DRC ran without the kit's extra
rules and its density rules, and the drop rests on the assumed chip grid, at every level. The
power rise against release 1.3 was not split by unit (``make power-units`` did not run).
