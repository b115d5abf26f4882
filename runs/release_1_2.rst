Release 1.2
===========

Release 1.2 adds the compact derivative ``pic_compact`` (the plan, section Derivative: compact
outline, and the run record Derivative floorplans) beside release 1.1's two steppings, whose
RTL, scripts' behaviour and layouts stay as released. The derivative was signed off once in the
working tree with ``--record`` (run C1, in the run record Derivative floorplans), which wrote its
rows of runs/signoff.csv, and then in the release run.

The release run
---------------

``make release`` on a clean clone of 42877ef, with an empty build folder linked under
/var/cache and an empty HOME, from 08:19 to 10:42: 143 minutes. It built both layouts
from the RTL side by side, ran the derivative's own checks beside the main design's sign-offs,
and ended ``0 failed`` with exit 0.

The routed DEFs of the main design are byte-identical to release 1.1's, as the run's own
comparison with runs/release_1_1_layouts.sha256 showed:

.. code-block:: text

   === release 1.1's routed layouts
   build/pic/route/routed.def: OK
   build/pic_b/eco/routed.def: OK

The derivative's routed DEF is byte-identical to the one that run C1 signed off (SHA-256
``b3be8b36...``, compared after the run). Every own check passed: for stepping A clock-check, control-trees,
hold-share, layout-check, scan-shift, gate-reset and gatesim-self-test; for stepping B
signoff-b-config-check, eco-check, eco-check-self-test (all nine broken inputs fail), and the
simulations on the ECO's netlist; for the derivative signoff-compact-config-check,
clock-check (2.565 ns and 0.506 ns at the slow corner), control-trees, hold-share (0.90%),
layout-check at its own bounds, scan-shift, gate-reset and gatesim-self-test.

Stepping A, with the release bars:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 20 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  placement    3 of 3 items passed, 60 s
   PASS  structure    7 of 7 items passed, 99 s
   PASS  grid         7 of 7 items passed, 162 s
   PASS  antenna      1 of 1 items passed, 173 s
   PASS  crossings    6 of 6 items passed, 288 s
   PASS  coverage     7 of 7 items passed, 321 s
   PASS  equiv        6 of 6 items passed, 333 s
   PASS  macros       19 of 19 items passed, 448 s
   PASS  parasitics   3 of 3 items passed, 497 s
   PASS  gatesim      24 of 24 items passed, 498 s
   PASS  electrical   19 of 19 items passed, 498 s
   PASS  slack        39 of 39 items passed, 503 s
   PASS  corners      12 of 12 items passed, 504 s
   PASS  mutants      2 of 2 items passed, 639 s
   PASS  power        4 of 4 items passed, 787 s
   PASS  exceptions   3 of 3 items passed, 894 s
   PASS  clocks       16 of 16 items passed, 895 s
   PASS  constrained  19 of 19 items passed, 896 s
   PASS  sdc          23 of 23 items passed, 902 s
   PASS  ir           2 of 2 items passed, 1306 s
   PASS  routing      6 of 6 items passed, 1433 s
   PASS  lvs          13 of 13 items passed, 1624 s
   PASS  rtl          7 of 7 items passed, 1734 s
   PASS  drc          3 of 3 items passed, 1775 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pic: 30 passed; not applicable: frozen, rebuilt, levels, faults

Stepping B, with the release bars:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 21 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  placement    3 of 3 items passed, 86 s
   PASS  structure    7 of 7 items passed, 132 s
   PASS  antenna      1 of 1 items passed, 200 s
   PASS  grid         7 of 7 items passed, 210 s
   PASS  crossings    6 of 6 items passed, 346 s
   PASS  equiv        6 of 6 items passed, 431 s
   PASS  macros       19 of 19 items passed, 442 s
   PASS  parasitics   3 of 3 items passed, 522 s
   PASS  electrical   19 of 19 items passed, 524 s
   PASS  corners      12 of 12 items passed, 536 s
   PASS  slack        39 of 39 items passed, 538 s
   PASS  gatesim      24 of 24 items passed, 565 s
   PASS  mutants      2 of 2 items passed, 565 s
   PASS  coverage     7 of 7 items passed, 677 s
   PASS  exceptions   3 of 3 items passed, 851 s
   PASS  clocks       16 of 16 items passed, 851 s
   PASS  constrained  19 of 19 items passed, 852 s
   PASS  sdc          23 of 23 items passed, 854 s
   PASS  power        4 of 4 items passed, 858 s
   PASS  frozen       6 of 6 items passed, 873 s
   PASS  ir           2 of 2 items passed, 1471 s
   PASS  routing      6 of 6 items passed, 1782 s
   PASS  lvs          13 of 13 items passed, 1929 s
   PASS  rtl          7 of 7 items passed, 2029 s
   PASS  drc          3 of 3 items passed, 2085 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pic_b: 31 passed; not applicable: rebuilt, levels, faults

The derivative, with the release bars:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 21 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  placement    3 of 3 items passed, 47 s
   PASS  structure    7 of 7 items passed, 115 s
   PASS  grid         7 of 7 items passed, 128 s
   PASS  antenna      1 of 1 items passed, 171 s
   PASS  crossings    6 of 6 items passed, 236 s
   PASS  coverage     7 of 7 items passed, 319 s
   PASS  equiv        6 of 6 items passed, 352 s
   PASS  electrical   19 of 19 items passed, 357 s
   PASS  parasitics   3 of 3 items passed, 360 s
   PASS  slack        39 of 39 items passed, 370 s
   PASS  corners      12 of 12 items passed, 375 s
   PASS  macros       19 of 19 items passed, 453 s
   PASS  gatesim      24 of 24 items passed, 632 s
   PASS  exceptions   3 of 3 items passed, 685 s
   PASS  constrained  19 of 19 items passed, 686 s
   PASS  clocks       16 of 16 items passed, 686 s
   PASS  sdc          23 of 23 items passed, 686 s
   PASS  mutants      2 of 2 items passed, 775 s
   PASS  power        4 of 4 items passed, 812 s
   PASS  ir           2 of 2 items passed, 1349 s
   PASS  routing      6 of 6 items passed, 1410 s
   PASS  lvs          13 of 13 items passed, 1634 s
   PASS  rtl          7 of 7 items passed, 1792 s
   PASS  drc          3 of 3 items passed, 1837 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pic_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` passed in all three, so the figures of runs A1, B1 and C1 are what the release
commit gives. The main figures: stepping A setup +0.485 ns and hold +0.043 ns at 61.24 mW,
stepping B +0.717 ns and +0.054 ns at 60 ps of hold uncertainty, as in release 1.1, and the
derivative +0.467 ns and +0.050 ns at 60 ps, 61.03 mW, a die of 5,229,990 um2, 2.687 mm2 of
cells and a static drop of 0.065% (0.777 mV) on VDD. CI (``bash .ci/run``, empty HOME) on another clean clone of 42877ef passed 20 of
20 steps in 15 minutes, from 08:19 to 08:34, beside the release run.

Not checked
-----------

The derivative's shift-mode timing models were not compared with flat timing. DRC ran without
the kit's extra rules and its density rules, and the drop rests on the assumed chip grid, for
the derivative as for the main design.
