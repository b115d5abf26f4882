Release 1.1
===========

Release 1.1 is release 1.0 with 36 clock gates (run record RTL 1.1), the flow's via
resistance and sized control trees (run record Layout 1.1). Each stepping was signed off
twice: once in the working tree with ``--record``, to renew runs/signoff.csv, and once in the
release run, ``make release`` on a clean checkout.

Sign-off runs A1 and B1
-----------------------

``signoff run signoff/pic.toml --record`` (A1) and ``signoff run signoff/pic_b.toml --record``
(B1), one after the other, on the layouts that c0fc674 builds. ``record`` is not applicable
in a run that writes the figures. A1:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 28 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  coverage     7 of 7 items passed, 51 s
   PASS  placement    3 of 3 items passed, 106 s
   PASS  structure    7 of 7 items passed, 168 s
   PASS  grid         7 of 7 items passed, 273 s
   PASS  antenna      1 of 1 items passed, 284 s
   PASS  crossings    6 of 6 items passed, 392 s
   PASS  equiv        6 of 6 items passed, 533 s
   PASS  gatesim      24 of 24 items passed, 816 s
   PASS  macros       19 of 19 items passed, 889 s
   PASS  parasitics   3 of 3 items passed, 902 s
   PASS  electrical   19 of 19 items passed, 902 s
   PASS  corners      12 of 12 items passed, 911 s
   PASS  slack        39 of 39 items passed, 912 s
   PASS  mutants      2 of 2 items passed, 1113 s
   PASS  power        4 of 4 items passed, 1182 s
   PASS  exceptions   3 of 3 items passed, 1404 s
   PASS  clocks       16 of 16 items passed, 1405 s
   PASS  constrained  19 of 19 items passed, 1405 s
   PASS  sdc          23 of 23 items passed, 1406 s
   PASS  ir           2 of 2 items passed, 1904 s
   PASS  routing      6 of 6 items passed, 2000 s
   PASS  lvs          13 of 13 items passed, 2261 s
   PASS  rtl          7 of 7 items passed, 2389 s
   PASS  drc          3 of 3 items passed, 2392 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

B1:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 26 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  coverage     7 of 7 items passed, 43 s
   PASS  placement    3 of 3 items passed, 88 s
   PASS  structure    7 of 7 items passed, 142 s
   PASS  grid         7 of 7 items passed, 189 s
   PASS  antenna      1 of 1 items passed, 224 s
   PASS  crossings    6 of 6 items passed, 424 s
   PASS  equiv        6 of 6 items passed, 500 s
   PASS  macros       19 of 19 items passed, 501 s
   PASS  parasitics   3 of 3 items passed, 635 s
   PASS  mutants      2 of 2 items passed, 636 s
   PASS  electrical   19 of 19 items passed, 636 s
   PASS  slack        39 of 39 items passed, 688 s
   PASS  corners      12 of 12 items passed, 689 s
   PASS  gatesim      24 of 24 items passed, 716 s
   PASS  frozen       6 of 6 items passed, 941 s
   PASS  exceptions   3 of 3 items passed, 1090 s
   PASS  constrained  19 of 19 items passed, 1092 s
   PASS  clocks       16 of 16 items passed, 1092 s
   PASS  sdc          23 of 23 items passed, 1103 s
   PASS  power        4 of 4 items passed, 1128 s
   PASS  ir           2 of 2 items passed, 1748 s
   PASS  routing      6 of 6 items passed, 1899 s
   PASS  lvs          13 of 13 items passed, 2182 s
   PASS  rtl          7 of 7 items passed, 2312 s
   PASS  drc          3 of 3 items passed, 2366 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pic_b: 30 passed; not applicable: rebuilt, levels, faults, record

Main figures of A1: worst setup +0.485 ns (func, slow), worst hold +0.043 ns (fast),
61.24 mW on the workload (goal at most 90 mW), static drop 0.059% (0.71 mV), 122,536 logic
cells, coverage 99.6% of lines and 98.5% of branches, mutants 27 of 30 and 18 of 20. B1:
setup +0.717 ns, hold +0.054 ns at 60 ps of hold uncertainty, 61.24 mW, nothing frozen
changed, and the rtl check against RTL 1.1 and the equiv check against stepping A's
synthesized netlist as in A1.

Both runs gave 0.711 mV of drop on VDD, at a leaf clock buffer (``clkbuf_leaf_476_clk``),
which is the 0.71 mV that release 1.0 recorded, at about half the power. We did not look into
why the worst point's drop did not fall with the total.

The release run
---------------

``make release`` on a clean clone of cc6eece (tagged ``release-1.1`` in this repository),
with an empty build folder linked under /var/cache and an empty HOME, from 01:19 to 02:59:
100 minutes. It rebuilt both layouts from the RTL, and the routed DEFs of both steppings are
byte-identical to those of runs A1 and B1 (SHA-256 ``da00f101...`` for stepping A and
``7aa78ec4...`` for stepping B). Every own check passed: for stepping A clock-check,
control-trees, hold-share, layout-check, scan-shift, gate-reset and gatesim-self-test; for
stepping B signoff-b-config-check, eco-check (0.075% moved, 0 frozen cells changed, hold cells
0.45%, setup worst +0.495 ns, clock tree as stepping A's), eco-check-self-test (all nine broken
inputs fail), and scan-shift, gate-reset and gatesim-self-test on the ECO's netlist. The run
ended with ``0 failed`` and exit 0.

Stepping A, with the release bars:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 15 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  placement    3 of 3 items passed, 55 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  coverage     7 of 7 items passed, 103 s
   PASS  grid         7 of 7 items passed, 134 s
   PASS  antenna      1 of 1 items passed, 153 s
   PASS  crossings    6 of 6 items passed, 230 s
   PASS  equiv        6 of 6 items passed, 326 s
   PASS  macros       19 of 19 items passed, 387 s
   PASS  parasitics   3 of 3 items passed, 519 s
   PASS  electrical   19 of 19 items passed, 519 s
   PASS  gatesim      24 of 24 items passed, 519 s
   PASS  slack        39 of 39 items passed, 524 s
   PASS  corners      12 of 12 items passed, 525 s
   PASS  mutants      2 of 2 items passed, 658 s
   PASS  power        4 of 4 items passed, 777 s
   PASS  exceptions   3 of 3 items passed, 879 s
   PASS  constrained  19 of 19 items passed, 879 s
   PASS  clocks       16 of 16 items passed, 880 s
   PASS  sdc          23 of 23 items passed, 884 s
   PASS  ir           2 of 2 items passed, 1228 s
   PASS  routing      6 of 6 items passed, 1360 s
   PASS  lvs          13 of 13 items passed, 1508 s
   PASS  rtl          7 of 7 items passed, 1619 s
   PASS  drc          3 of 3 items passed, 1689 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pic: 30 passed; not applicable: frozen, rebuilt, levels, faults

Stepping B, with the release bars:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 16 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  coverage     7 of 7 items passed, 30 s
   PASS  placement    3 of 3 items passed, 79 s
   PASS  structure    7 of 7 items passed, 125 s
   PASS  grid         7 of 7 items passed, 183 s
   PASS  antenna      1 of 1 items passed, 203 s
   PASS  crossings    6 of 6 items passed, 332 s
   PASS  equiv        6 of 6 items passed, 400 s
   PASS  macros       19 of 19 items passed, 413 s
   PASS  parasitics   3 of 3 items passed, 504 s
   PASS  electrical   19 of 19 items passed, 506 s
   PASS  gatesim      24 of 24 items passed, 510 s
   PASS  corners      12 of 12 items passed, 536 s
   PASS  mutants      2 of 2 items passed, 536 s
   PASS  slack        39 of 39 items passed, 554 s
   PASS  frozen       6 of 6 items passed, 769 s
   PASS  exceptions   3 of 3 items passed, 868 s
   PASS  constrained  19 of 19 items passed, 869 s
   PASS  clocks       16 of 16 items passed, 869 s
   PASS  sdc          23 of 23 items passed, 882 s
   PASS  power        4 of 4 items passed, 909 s
   PASS  ir           2 of 2 items passed, 1348 s
   PASS  routing      6 of 6 items passed, 1532 s
   PASS  lvs          13 of 13 items passed, 1646 s
   PASS  rtl          7 of 7 items passed, 1755 s
   PASS  drc          3 of 3 items passed, 1832 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pic_b: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed in both, so the figures recorded by A1 and B1 are what the release commit
gives. The main figures are A1's and B1's above.

Not run in the release run: the proofs against release 1.0 (``make equiv-release``,
``make equiv-release-units``), the proof of mutant 20 (``make formal``), the hand-off views
(``make views``, ``make views-clock``), ``make correlate`` and the activity and power tables.
Each was run in the working tree on the same RTL and layouts, and the run records RTL 1.1 and
Layout 1.1 and the integration notes give their results. CI (``bash .ci/run`` with an empty
HOME) on a clean clone of cc6eece passed 17 of 17 steps in 12.4 minutes.
