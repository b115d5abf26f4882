Release 1.6
===========

Release 1.6 mends stepping C's metal-only change, which left 9 pins over the 1.0 ns transition
limit in releases 1.4 and 1.5, and makes stepping C's layout again on the same stepping-B layout.
No RTL changed. Steppings A and B and the derivative keep release 1.4's layouts and the figures
of runs 1.5-A1, 1.5-B1 and 1.5-D1. The layout was built in the working tree at c5fa7f2 with 8
threads (``make gds-c``, the patch finder included, 06:44 to 06:54), signed off once
with ``--record`` and put through its own checks.

The fault
---------

Runs 1.4-C1 and 1.5-C1 read, in both modes at the slow corner::

   fail slew/func/slow_1p08V_125C: 9 pins over; worst spare_c122_nand2_0/A 1.126 ns (at most 1), _182883_/A1 1.126 ns (at most 1)

The pins lie on two nets of stepping B that the change extends to spares of cluster 122:
``_067665_``, driven by an ``o21ai_1``, and ``_067708_``, driven by a ``nand4_1``. The ECO gave an
existing net a repeater only where its new branch was longer than 200 um, and only from a spare
buffer or two spare inverters in the first half of the way. Run again on the same inputs with
its choices printed, it measured the branches at 273.5 and 221.9 um. For ``_067665_`` the
nearest free buffer, ``spare_c109_buf_0``, stood 154.2 um from the net, past the half of 136.8
um; for ``_067708_`` every spare within the half was taken by the change's own gates or had a
pin under another net's wire. So both went on without a repeater, as the rule allowed. The rule
also judged length alone. A shorter branch on a weak driver was never timed: on release 1.5's
layout the flow's own extraction read ``_078835_`` (a ``nor2b_1`` with a repeater 164 um out) at
0.954 ns, ``_067660_`` at 0.841 ns and ``_059290_`` at 0.800 ns, all under the limit by less than
a quarter.

The mend
--------

``flow/eco_c.tcl`` now times each branch onto an existing net at the slow corner, on wires that
the router estimates from the placement. A net that would pass 0.75 ns with its branch gets a
repeater. The ten candidates nearest the net are tried: a spare that passes its input (a buffer,
an XOR with B on its tie cell, a multiplexer with S on its tie cell) or a pair of spare
inverters, each lying nearer the net than the load does and with the way through it at most
twice the branch. The one with the lowest estimate over the net and the repeater's own nets is
taken, if it is lower than the plain branch's. A load that joins a repeated net joins the
repeater's output and is judged again there. The ECO's record lists every try and the estimated
transition of every changed net.

The estimate is not the sign-off's figure. On release 1.5's layout the changed nets read from
0.56 to 1.26 times their estimates after routing and extraction, and in a trial of an earlier
draft of the rule, which found no repeater for ``_067708_`` and left its plain branch at 0.793
ns on the estimate, the routed branch read 1.07 ns. So ``flow/eco_c_final.tcl`` now extracts the spliced layout
before it writes anything, reads stepping B's functional constraints with the slow parasitics,
and stops with an error, writing no layout, where any pin of the block is over its transition or
capacitance limit (report ``final_limits.rpt``). That check was seen to fail twice:

- on release 1.5's spliced layout, kept from the build of release 1.5: it stopped on 9 pins,
  the same pins as the sign-off, worst ``spare_c122_nand2_0/A`` at 1.172 ns in the flow's
  extraction against the sign-off's 1.126 ns;
- ``make eco-c-limits-self-test``, now one of stepping C's own checks, runs the stage on the new
  layout with the limit lowered to 0.5 ns: it stopped on 17,077 pins and wrote no layout.

With the new rule ``_078835_`` takes its repeater in cluster 139, and the scratch route joined
that branch to a via landing of the kept wire by overlap, off any node: the splice then read 21
router violations on the net, which the final stage could not mend, since the net runs on
Metal5. ``scripts/eco_c_route.py`` now adds a piece from such a branch to the nearest kept node
in line with it, and the net routes clean.

The new layout
--------------

``make gds-c`` at c5fa7f2. The patch is the same as release 1.4's (15 gates and the new
register). The ECO's record, shortened:

.. code-block:: text

   repeated _078835_: 0.816 ns estimated with the repeater, the lowest of 10 tried, 1.558 ns without, over the aim of 0.75 ns
   repeated eco_c_rdata9_b_repeat: 0.665 ns estimated with the repeater, the lowest of 10 tried, 0.889 ns without
   repeated _059290_: 0.773 ns estimated with the repeater, the lowest of 7 tried, 1.181 ns without, over the aim of 0.75 ns
   repeated _067708_: 0.735 ns estimated with the repeater, the lowest of 10 tried, 0.961 ns without
   repeated _020284_: 0.604 ns estimated with the repeater, the lowest of 3 tried, 0.951 ns without
   repeated _067665_: 0.751 ns estimated with the repeater, the lowest of 10 tried, 1.161 ns without, over the aim of 0.75 ns
   changed nets 70
   estimated transition of the changed nets: worst 0.816 ns on _078835_; over the aim of 0.75 ns: _078835_ 0.816 ns, _059290_ 0.773 ns, _067665_ 0.751 ns

The change uses 26 spares: the new register on ``spare_c110_flop_1`` (as before, on clock leaf
``clknet_leaf_19_clk``), 15 gates and 10 repeaters, in clusters 097, 109, 110, 122, 123 and 139;
the farthest gate stands 287 um from its target, as before. The final stage::

   router violations 0
   wiring faults 0
   antenna violations 0
   transition and capacitance violations, slow corner 0
   worst transition on a changed net, slow corner 0.876 ns at _194055_/C1

Three nets of stepping B's layout that the first route met were routed again on the seven masks
by the final stage's mend (``_040779_``, ``net31640`` and the new register's clock leaf), as the
flow allows. The layer comparison with stepping B (own check ``eco-c-layers``):

.. code-block:: text

   components: 413560 before, 413560 after, 0 added, 0 removed, 0 moved or changed
   nets: 161712 before, 161738 after, 26 new, 0 gone
   layer        nets  shapes +  shapes -  wire + um  wire - um
   Metal1         70       110       131       5.74      38.96
   Via1           66        96        55       0.00       0.00
   Metal2         68       321       151      93.00     134.96
   Via2           58       104        39       0.00       0.00
   Metal3         59       407        74    2465.09     432.70
   Via3           42       121         8       0.00       0.00
   Metal4         42       231        39    4210.35     738.32
   layers changed: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
   nets changed: 72

The mask count stays at seven (Metal1 to Metal4, Via1 to Via3), with Via4 to TopMetal1
unchanged; 72 nets changed against 65 in release 1.4, and about 6.8 mm of wire is added.
``make picture-c`` draws the change (``doc/images/eco_c.png``).

Before the whole run, ``signoff run signoff/pic_c.toml --only slack,electrical`` (06:56 to 07:06,
in ``build/pic_c_trial/se``) passed slack with 39 of 39 items and read in
electrical::

   fail pending/slew/func/slow_1p08V_125C: nothing fails under the pending row pic_c:electrical:slew/func/slow_1p08V_125C: remove the row
   fail pending/slew/shift/slow_1p08V_125C: nothing fails under the pending row pic_c:electrical:slew/shift/slow_1p08V_125C: remove the row

so both rows left ``tb/pending`` (3eaae3f).

Sign-off run
------------

.. list-table::
   :header-rows: 1
   :widths: 10 38 12 40

   * - run
     - command
     - time
     - verdict
   * - 1.6-C1
     - ``signoff run signoff/pic_c.toml --record -j 8``, in the working tree at 3eaae3f
     - 07:29 to 08:23
     - SIGNOFF OPEN pic_c (not signed off): 29 passed; open: goals; not applicable: rebuilt,
       levels, faults, record

It ran beside stepping C's ECO check (below), the only other job. Its electrical and slack items,
and the open goal, cut at its reason::

   PASS  electrical   19 of 19 items passed, 660 s
   PASS  slack        39 of 39 items passed, 686 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail window_cycles_at_16_lanes: 2557 (at most 2300) [open: the peak load ...]

``frozen`` passed (10 of 10, the new register's clock the one allowed change), as did ``routing``,
``antenna``, ``drc``, ``lvs``, ``equiv`` and ``rtl``. ``--record`` wrote the run's 16 figures to
``runs/signoff.csv``: against run 1.5-C1 only ``power_mw`` (62.9927 to 62.9956) and
``wire_length_um`` (9.92567e+06 to 9.92588e+06) changed; setup +0.918 ns, hold +0.042 ns, cell
area, cells and endpoints are equal. Steppings A and B and the derivative were not run again:
their layouts are release 1.4's and none of their inputs changed.

Own checks
----------

``make own-checks-c`` ran on the new layout from 07:05 to 09:35 and ended with "0 own checks of
stepping C failed": all 16 passed. Its checks after the ECO check had also been run by hand in
the same order from 08:25 to 08:42, beside it, with the same results. The figures:

- ``eco-c-limits-self-test``: the final stage stopped on 17,077 pins at a 0.5 ns limit and wrote
  no layout;
- ``eco-c-layers`` (above) and its self-test;
- ``clock-check-c``: 2.804 ns insertion and 0.529 ns skew at the slow corner, 1.233 and 0.264 ns
  at the fast one, 21,782 sinks, clock slew 0.173 ns;
- ``eco-check-c``: 0 instances moved, 0 frozen cells changed, hold cells 0.52%, and, for the
  first time on stepping C, setup in both modes at both corners against stepping B's layout
  (eight timer runs of about 13 minutes each):

  .. code-block:: text

     mode         corner   A setup   B setup   change     B TNS B fails   A hold   B hold
     pic_func_b   slow       0.684     0.684   +0.000     0.000       0    0.185    0.185
     pic_shift_b  slow       4.894     4.891   -0.003     0.000       0    0.185    0.185
     pic_func_b   fast       2.715     2.722   +0.007     0.000       0    0.029    0.029
     pic_shift_b  fast       7.046     7.046   -0.001     0.000       0    0.029    0.029

  (the check's columns name the start layout A and the ECO's layout B; here they are stepping B
  and stepping C);
- ``eco-check-self-test-c``: all ten broken inputs fail, among them the parasitics with three
  times their capacitance and a loaded net left out of them;
- ``spare-check-c``: 26 spares listed as used with 63 inputs driven, the other 1,942 tied, and
  its self-test (all five broken inputs fail);
- ``equiv-eco-c``: stepping C's routed netlist equivalent to the patched RTL's netlist;
- ``scan-shift-c``: 8 chains flushed, chain 2 at 3,112, 327 spare flip-flops off the chains;
  ``gate-reset-c`` and ``gatesim-self-test-c``;
- ``eco-c-paths``:

  .. code-block:: text

     | path end                         | mode  | setup slow, B | setup slow, C | hold fast, B | hold fast, C |
     | reg_rdata[3] D                   | func  | 2.708         | 2.190         | 0.352        | 0.360        |
     | reg_rdata[8] D                   | func  | 2.471         | 1.909         | 0.317        | 0.417        |
     | reg_rdata[9] D                   | func  | 2.167         | 1.907         | 0.318        | 0.393        |
     | spare_c110_flop_1 D (new)        | func  | unconstrained | 1.078         | unconstrained| 0.297        |
     | spare_c110_flop_1 SCD (scan)     | shift | -             | -             | unconstrained| 0.245        |
     | reg_rdata[11] SCD (scan)         | shift | -             | -             | 0.236        | 0.203        |

  Against release 1.4's layout the new register gains 0.211 ns of setup, ``reg_rdata[3]``
  0.195 ns and ``reg_rdata[9]`` 0.011 ns, while ``reg_rdata[8]`` loses 0.231 ns: its select now
  passes the multiplexer repeater in cluster 139 and then the two-inverter repeater in cluster
  110;
- ``status-proof-c`` and its self-test.

``make views-c`` and ``make views-check-c`` (08:38 to 08:48) made stepping C's hand-off views
again from this layout; the check passed with all 272 port bits, and all 16 damaged copies
failed. Their models were not compared with flat timing (``make views-compare``).

CI
--

``bash .ci/run`` with an empty HOME on a clean clone of c4ff2af (08:25 to 08:50, beside the own
checks and the views): 29 of 29 passed. CI builds no stepping-C layout.

Not done
--------

The ECO places its gates as before, by their consumers and inputs, and judges only the branches
that it adds; it moves no gate nearer a weak input. Three nets stay over its 0.75 ns aim on the
estimate, where no spare near enough gave less, and the last stage's check on the extracted
layout is what holds the limit. The density deck was not run on this layout, and ``make
release`` was not run on a clean clone.

After the release commit, the stricter copy of the kit's antenna deck from the sign-off's closing
notes on IHP, made at run time outside the repository, ran with KLayout on this layout's GDS
(``make gds-c``) from 09:36 to 10:37: 31 rule categories and no marker, as on release 1.3's
stepping C.
