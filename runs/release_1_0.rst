Release 1.0
===========

Release 1.0 is commit 8cd2485. This record holds its release run: ``make release`` on a
clean clone of that commit with an empty build folder, on the 15-core build machine with the
flow's 8 threads, and one whole sign-off at a time. ``make release`` rebuilds both layouts
from the RTL, runs each stepping's own checks and then its whole sign-off with
``signoff run ... --release``, under which nothing may be open.

The run rebuilt stepping A's layout from synthesis to the GDS in 10 minutes. Its routed DEF
is the same, byte for byte, as that of d142c1c, which sign-off runs 5 and 6 judged (run
record Stepping A closure).

Stepping A
----------

Own checks, each a make target on the routed layout, summarized from their output:

.. code-block:: text

   PASS clock-check        insertion 2.437 ns, skew 0.465 ns (slow); 1.014 / 0.196 ns (fast); clock slew 0.179 ns
   PASS control-trees      scan_en 21,778 loads, 3.875 ns insertion in shift at slow; slews within 0.832 ns
   PASS hold-share         0.28% against under 8.0%
   PASS layout-check       outline, utilization 53.18%, macros, pins, scan chains, trees, room regions
   PASS scan-shift         8 chains, lengths 3100 x 6, 3101, 59, 6266 shifts
   PASS gate-reset
   PASS gatesim-self-test

The sign-off, ``signoff run signoff/pic.toml --release`` (32 minutes):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 20 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  placement    3 of 3 items passed, 58 s
   PASS  structure    7 of 7 items passed, 100 s
   PASS  grid         7 of 7 items passed, 133 s
   PASS  antenna      1 of 1 items passed, 162 s
   PASS  crossings    6 of 6 items passed, 249 s
   PASS  coverage     7 of 7 items passed, 258 s
   PASS  equiv        6 of 6 items passed, 342 s
   PASS  macros       19 of 19 items passed, 401 s
   PASS  gatesim      24 of 24 items passed, 550 s
   PASS  parasitics   3 of 3 items passed, 552 s
   PASS  electrical   19 of 19 items passed, 553 s
   PASS  mutants      2 of 2 items passed, 565 s
   PASS  slack        39 of 39 items passed, 571 s
   PASS  corners      12 of 12 items passed, 571 s
   PASS  power        4 of 4 items passed, 837 s
   PASS  exceptions   3 of 3 items passed, 950 s
   PASS  clocks       16 of 16 items passed, 952 s
   PASS  constrained  19 of 19 items passed, 953 s
   PASS  sdc          23 of 23 items passed, 959 s
   PASS  routing      6 of 6 items passed, 1395 s
   PASS  ir           2 of 2 items passed, 1424 s
   PASS  lvs          13 of 13 items passed, 1774 s
   PASS  rtl          7 of 7 items passed, 1889 s
   PASS  drc          3 of 3 items passed, 1911 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pic: 30 passed; not applicable: frozen, rebuilt, levels, faults

Main figures: worst setup +0.278 ns (func, slow), worst hold +0.049 ns (fast), worst slew
1.318 ns (slow), 117.6 mW on the workload, static drop 0.059% (0.71 mV), 122,100 logic cells,
coverage 99.6% of lines and 98.8% of branches, mutants 27 of 30 and 19 of 20.

Stepping B
----------

``make release`` then ran ``make eco`` and ``make gds-b`` on that layout. The ECO's routed DEF
and netlist are the same, byte for byte, as those that the first stepping-B sign-off judged
(run B1 in the run table; the ECO itself is in the run record First stepping-B ECO): 88 cells added, 38 resized, 126 of 159,223 instances moved, 0 router
violations after fill. Own checks, summarized from their output:

.. code-block:: text

   PASS signoff-b-config-check  pic_b.toml and pic_b.limits.toml equal what stepping A's files give
   PASS eco-check               moved 0.079% (at most 3%); frozen cells 0 changed; hold cells 0.28% (under 8%);
                                setup met in 4 modes and corners (worst 0.557 ns); clock tree as for stepping A
   PASS eco-check-self-test     each of the nine broken inputs fails
   PASS scan-shift              on the ECO netlist: 8 chains, lengths 3100 x 6, 3101, 59, 6266 shifts
   PASS gate-reset              on the ECO netlist
   PASS gatesim-self-test

Setup before and after the ECO, from ``make eco-check`` (OpenSTA with the kit's Liberty files,
the sign-off's extraction):

============ ======== ========= ========= ======== ======== ========
mode         corner   A setup   B setup   change   A hold   B hold
============ ======== ========= ========= ======== ======== ========
func         slow     0.145     0.557     +0.412   0.194    0.132
shift        slow     3.870     3.295     -0.575   0.194    0.132
func         fast     2.712     2.711     -0.001   0.011    0.018
shift        fast     6.834     6.544     -0.290   0.011    0.018
============ ======== ========= ========= ======== ======== ========

Clock, from the same check: insertion 2.536 ns and skew 0.494 ns at slow, 1.110 and 0.224 ns
at fast, clock slew 0.181 ns against 1.0 ns.

The sign-off, ``signoff run signoff/pic_b.toml --release`` (39 minutes):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 26 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  placement    3 of 3 items passed, 88 s
   PASS  structure    7 of 7 items passed, 145 s
   PASS  grid         7 of 7 items passed, 174 s
   PASS  antenna      1 of 1 items passed, 214 s
   PASS  crossings    6 of 6 items passed, 413 s
   PASS  equiv        6 of 6 items passed, 480 s
   PASS  macros       19 of 19 items passed, 490 s
   PASS  mutants      2 of 2 items passed, 560 s
   PASS  parasitics   3 of 3 items passed, 595 s
   PASS  electrical   19 of 19 items passed, 598 s
   PASS  slack        39 of 39 items passed, 611 s
   PASS  corners      12 of 12 items passed, 611 s
   PASS  coverage     7 of 7 items passed, 616 s
   PASS  gatesim      24 of 24 items passed, 681 s
   PASS  frozen       6 of 6 items passed, 926 s
   PASS  exceptions   3 of 3 items passed, 1014 s
   PASS  constrained  19 of 19 items passed, 1015 s
   PASS  clocks       16 of 16 items passed, 1015 s
   PASS  sdc          23 of 23 items passed, 1029 s
   PASS  power        4 of 4 items passed, 1035 s
   PASS  ir           2 of 2 items passed, 1724 s
   PASS  routing      6 of 6 items passed, 1858 s
   PASS  lvs          13 of 13 items passed, 2180 s
   PASS  rtl          7 of 7 items passed, 2247 s
   PASS  drc          3 of 3 items passed, 2356 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pic_b: 31 passed; not applicable: rebuilt, levels, faults

Main figures: worst setup +0.681 ns (func, slow), worst hold +0.036 ns (fast, with 60 ps of
uncertainty), worst slew 0.928 ns against 1.0 ns (slow), 117.6 mW, static drop 0.059%
(0.71 mV). The register comparison proves 21,748 of 21,869 next states against the RTL, as in
stepping A, and all 21,761 registers against stepping A's synthesized netlist.

The whole ``make release`` took 116 minutes and ended with ``0 failed``.

Earlier release run
-------------------

A first ``make release`` on a clean clone of de2f426, before the ``fe_reset`` case was
extended (run record Mutation survivors before release), gave ``SIGNOFF PASS pic: 30 passed``
with the same figures but 18 of 20 control mutants and 98.6% of branches. It was stopped
during stepping B's own checks, to run the release again on the commit with the new test.

What was not run
----------------

The kit's extra DRC rules (left out by the sign-off at a release over 10,000 cells) and its
density rules were not run on these layouts. The flow adds no metal fill.

Strict antenna deck
-------------------

The stricter copy of the kit's antenna deck from the sign-off's closing notes on IHP, made at
run time outside the repository (it counts no driver that only a higher metal joins), ran
with KLayout on the release run's GDS of each stepping: 31 rule categories and no marker in
both, in 47 minutes (A) and 45 minutes (B).

Hand-off views
--------------

``make views`` at 9facdf7 in a second work tree, whose build holds the same stepping-A and
ECO layouts (routed DEFs equal, byte for byte, to the release run's), rebuilt the views of
both steppings and passed:

.. code-block:: text

   PASS stepping A: abstract, 6 Liberty models and both netlists have the 272 port bits of the RTL's pic, with their directions and bus widths; parasitics, constraints and GDS belong to the stepping
   PASS self-test: the views pass, and all 11 damaged copies fail
   PASS stepping B: abstract, 6 Liberty models and both netlists have the 272 port bits of the RTL's pic, with their directions and bus widths; parasitics, constraints and GDS belong to the stepping
   PASS self-test: the views pass, and all 11 damaged copies fail

At 35cfd92 the view check also holds each model's early clock-to-output arcs (below its late
arcs and below the next slower corner's, output by output), and ``make views-check`` on the
same views passed with 16 damaged copies failing for each stepping.
