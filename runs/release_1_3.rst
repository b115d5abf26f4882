Release 1.3
===========

Release 1.3 makes stepping B, with spare cells, the production base (run record Spare cells in
stepping B) and adds stepping C, ``pic_c``, a metal-only change on stepping B's spares that adds
``STATUS[3]`` and reads ``ID[15:8]`` as 0x02 (run record Stepping C; the Voltri-PIC interface,
section Stepping C). Stepping A and the compact derivative are not changed: RTL 1.1, the locked
testbench and their layouts stay as released in 1.1 and 1.2. Stepping B and stepping C were each
signed off once in the working tree before the release run (runs 1.3-B1 and 1.3-C1), and
stepping B's rows of runs/signoff.csv were written again by run 1.3-B2 with ``--record``, so
that the release run's record check compares stepping B with its own layout with spares.

The release run
---------------

``make release`` on a clean clone of 94da1b1, with an empty build folder linked under
/var/cache and an empty HOME, from 19:26 to 00:00 the next day: 274 minutes. It built stepping A and
the derivative from the RTL side by side, then stepping B's ECO with its spares, the patched RTL's
synthesis and stepping C's metal-only ECO, ran every level's own checks and four whole sign-offs
with the release bars, one at a time, the derivative's own checks beside the main design's
sign-offs, and ended ``0 failed`` with exit 0. CI on two other clean clones, stepping C's
views, the stricter antenna deck and the ECO check's self-test in the working tree ran beside
parts of it, so it took longer than it would alone.

The run's comparison held stepping A's routed DEF to release 1.1's and the derivative's to
release 1.2's (``runs/release_1_3_held_layouts.sha256``), and printed the new layouts' hashes:

.. code-block:: text

   === released routed layouts
   build/pic/route/routed.def: OK
   build/pic_compact/route/routed.def: OK
   === routed layouts of steppings B and C
   610d98682e9b9a4405569dd6f9424a170786ab62ad3225b94a8b6afeb0dc0d65  build/pic_b/eco/routed.def
   33db96cef9a6261267d79fcdbb2d20a0003e7a3812e12f88434d83783f047a04  build/pic_c/eco/routed.def

Stepping B's and stepping C's routed DEFs are byte-identical to those of runs 1.3-B1 and
1.3-C1 (SHA-256 610d9868... and 33db96ce...), so the figures of those runs and of the work on
those layouts outside the release run (below) hold for the released layouts.

Own checks
----------

Every own check passed:

- stepping A: clock-check (2.68 ns insertion, 0.56 ns skew at the slow corner), control-trees,
  hold-share (0.45%), layout-check, scan-shift (8 chains, 3,100 or 3,101 on ``clk``, 59 on
  ``fe_clk``), gate-reset and gatesim-self-test;
- stepping B: signoff-b-config-check, eco-check (0.075% moved, 0 frozen cells changed, hold
  cells 0.45%, setup +0.490 ns at worst over four modes and corners, the clock tree as stepping
  A's), eco-check-self-test (all ten broken inputs fail), spare-check and its self-test (all
  three fail), scan-shift, gate-reset and gatesim-self-test;
- stepping C: signoff-c-config-check, eco-c-layers (five layers changed, Metal1, Via1, Metal2,
  Via2 and Metal3, on 55 nets; no cell changed, Via3 to TopMetal1 unchanged) and its self-test,
  clock-check-c (2.696 ns and 0.574 ns slow, 1.151 and 0.265 ns fast, 21,712 sinks),
  eco-check-c, eco-check-self-test-c (all ten broken inputs fail), equiv-eco-c, scan-shift-c,
  gate-reset-c, gatesim-self-test-c and eco-c-paths;
- the derivative: signoff-compact-config-check, clock-check (2.565 ns insertion and 0.506 ns skew at the slow corner, within its 0.54 ns aim),
  control-trees, hold-share (0.90%), layout-check, scan-shift, gate-reset and
  gatesim-self-test.

Stepping A, with the release bars:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 13 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  placement    3 of 3 items passed, 46 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  grid         7 of 7 items passed, 112 s
   PASS  antenna      1 of 1 items passed, 137 s
   PASS  crossings    6 of 6 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 267 s
   PASS  coverage     7 of 7 items passed, 288 s
   PASS  macros       19 of 19 items passed, 335 s
   PASS  parasitics   3 of 3 items passed, 395 s
   PASS  electrical   19 of 19 items passed, 396 s
   PASS  corners      12 of 12 items passed, 408 s
   PASS  slack        39 of 39 items passed, 408 s
   PASS  gatesim      24 of 24 items passed, 432 s
   PASS  mutants      2 of 2 items passed, 553 s
   PASS  power        4 of 4 items passed, 654 s
   PASS  exceptions   3 of 3 items passed, 674 s
   PASS  constrained  19 of 19 items passed, 675 s
   PASS  clocks       16 of 16 items passed, 675 s
   PASS  sdc          23 of 23 items passed, 676 s
   PASS  ir           2 of 2 items passed, 1095 s
   PASS  routing      6 of 6 items passed, 1222 s
   PASS  lvs          13 of 13 items passed, 1354 s
   PASS  rtl          7 of 7 items passed, 1437 s
   PASS  drc          3 of 3 items passed, 1518 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pic: 30 passed; not applicable: frozen, rebuilt, levels, faults

Stepping B, with the release bars:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 13 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  coverage     7 of 7 items passed, 26 s
   PASS  placement    3 of 3 items passed, 69 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  grid         7 of 7 items passed, 144 s
   PASS  antenna      1 of 1 items passed, 154 s
   PASS  crossings    6 of 6 items passed, 258 s
   PASS  equiv        6 of 6 items passed, 310 s
   PASS  macros       19 of 19 items passed, 345 s
   PASS  parasitics   3 of 3 items passed, 419 s
   PASS  electrical   19 of 19 items passed, 423 s
   PASS  slack        39 of 39 items passed, 440 s
   PASS  corners      12 of 12 items passed, 440 s
   PASS  gatesim      24 of 24 items passed, 458 s
   PASS  mutants      2 of 2 items passed, 490 s
   PASS  frozen       7 of 7 items passed, 620 s
   PASS  exceptions   3 of 3 items passed, 720 s
   PASS  constrained  19 of 19 items passed, 720 s
   PASS  clocks       16 of 16 items passed, 720 s
   PASS  sdc          23 of 23 items passed, 721 s
   PASS  power        4 of 4 items passed, 757 s
   PASS  ir           2 of 2 items passed, 1172 s
   PASS  routing      6 of 6 items passed, 1361 s
   PASS  lvs          13 of 13 items passed, 1457 s
   PASS  rtl          7 of 7 items passed, 1528 s
   PASS  drc          3 of 3 items passed, 1612 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pic_b: 31 passed; not applicable: rebuilt, levels, faults

Stepping C, with the release bars:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 12 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  coverage     7 of 7 items passed, 26 s
   PASS  placement    3 of 3 items passed, 62 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  antenna      1 of 1 items passed, 149 s
   PASS  grid         7 of 7 items passed, 154 s
   PASS  crossings    6 of 6 items passed, 207 s
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  macros       19 of 19 items passed, 368 s
   PASS  parasitics   3 of 3 items passed, 432 s
   PASS  electrical   19 of 19 items passed, 433 s
   PASS  slack        39 of 39 items passed, 443 s
   PASS  corners      12 of 12 items passed, 444 s
   PASS  gatesim      24 of 24 items passed, 484 s
   PASS  mutants      2 of 2 items passed, 573 s
   PASS  frozen       12 of 12 items passed, 578 s
   PASS  power        4 of 4 items passed, 747 s
   PASS  exceptions   3 of 3 items passed, 847 s
   PASS  clocks       16 of 16 items passed, 848 s
   PASS  constrained  19 of 19 items passed, 849 s
   PASS  sdc          23 of 23 items passed, 851 s
   PASS  ir           2 of 2 items passed, 1183 s
   PASS  routing      6 of 6 items passed, 1328 s
   PASS  lvs          13 of 13 items passed, 1457 s
   PASS  rtl          7 of 7 items passed, 1564 s
   PASS  drc          3 of 3 items passed, 1605 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pic_c: 31 passed; not applicable: rebuilt, levels, faults

The derivative, with the release bars:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 13 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  placement    3 of 3 items passed, 38 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  antenna      1 of 1 items passed, 133 s
   PASS  crossings    6 of 6 items passed, 186 s
   PASS  coverage     7 of 7 items passed, 209 s
   PASS  equiv        6 of 6 items passed, 255 s
   PASS  parasitics   3 of 3 items passed, 359 s
   PASS  electrical   19 of 19 items passed, 360 s
   PASS  macros       19 of 19 items passed, 360 s
   PASS  slack        39 of 39 items passed, 388 s
   PASS  corners      12 of 12 items passed, 390 s
   PASS  gatesim      24 of 24 items passed, 392 s
   PASS  exceptions   3 of 3 items passed, 638 s
   PASS  clocks       16 of 16 items passed, 638 s
   PASS  constrained  19 of 19 items passed, 638 s
   PASS  sdc          23 of 23 items passed, 640 s
   PASS  power        4 of 4 items passed, 643 s
   PASS  mutants      2 of 2 items passed, 672 s
   PASS  ir           2 of 2 items passed, 1030 s
   PASS  routing      6 of 6 items passed, 1228 s
   PASS  lvs          13 of 13 items passed, 1274 s
   PASS  rtl          7 of 7 items passed, 1435 s
   PASS  drc          3 of 3 items passed, 1472 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pic_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` passed in all four, so the figures of runs A1 (stepping A), 1.3-B2 (stepping B),
1.3-C1 (stepping C) and C1 (the derivative) in runs/signoff.csv are what the release commit
gives. The main figures: stepping A setup +0.485 ns and hold +0.043 ns at 61.24 mW; stepping B
+0.713 ns and +0.054 ns at 60 ps of hold uncertainty, 61.25 mW; stepping C +0.713 ns and
+0.054 ns, 61.26 mW; the derivative +0.467 ns and +0.050 ns, 61.03 mW.

Found on the way to the release
-------------------------------

The ECO check's self-test had not run on stepping C before release 1.3's release run. Run at
6dc8857 in the working tree, it failed: of its ten broken inputs, the spare flip-flop put on a
clock net passed the frozen check, because on stepping C that spare stood in the start layout,
stepping B, already, and the check compared only cells and places. The check now also reads
stepping B's spares with tied clocks and counts one whose clock has left its tie cell as a new
register unless it is listed with ``--new-register``; stepping C lists the one register that
its ECO chose (``spare_c137_flop_1``, from the ECO's choices). On stepping C's layout the frozen
check then reads 328 tied spares in stepping B, one of them clocked now and listed, and passes;
with another spare listed in its place it fails on both names; stepping B's check is unchanged;
and the self-test's case fails as it must, so all ten cases fail (4c11810, before the release
commit).

Outside the release run
-----------------------

On the same layout of stepping C (routed DEF 33db96ce..., in the working tree's build):

- ``make views-c`` at 92e1640 made stepping C's hand-off views; they passed their check with all
  272 port bits, and all 16 damaged copies failed. ``make views-compare-c`` passed in both modes
  at every corner, within 0.1 ps of stepping B's differences from flat timing (at most 1.9 ps
  optimistic), and ``make views-clock-c`` read 2.685 ns of insertion and 0.572 ns of skew at the
  slow corner on the views' parasitics (the integration notes, section Stepping C).
- ``make spare-check-c`` (8b565a3, added to stepping C's own checks after the release commit)
  passed: 164 clusters, 1,968 spares, the 18 that the ECO's record names as used each with every
  input driven (48 inputs) and an output loaded, the other 1,950 tied with open outputs. Its
  self-test failed on all five broken inputs (a spare's clock off its tie cell, a spare's clock on
  a clock net, a cluster removed, a used spare's input cut, a used spare left off the list).
- The stricter copy of the kit's antenna deck from the sign-off's closing notes on IHP, made at
  run time outside the repository, ran with KLayout on stepping C's GDS (made by ``make gds-c``
  from the same DEF) from 19:44 to 20:21: 31 rule categories and no marker.

CI (``bash .ci/run``, empty HOME) on another clean clone of 94da1b1 passed 23 of 23 steps in 14
minutes, from 19:26 to 19:40, beside the release run.

Not checked
-----------

DRC ran without the kit's extra rules and its density rules, and the drop rests on the assumed
chip grid, for every level. Stepping C's new bench case has no event at saturation, and its
same-cycle cases are aligned for the bench's default seed only (README, open items). The
spare check ran on stepping C outside the release run, since it joined stepping C's own checks
after the release commit.
