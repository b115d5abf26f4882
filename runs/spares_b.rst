Spare cells in stepping B
=========================

Stepping B is the production base of release 1.3, so its ECO script now leaves spare cells for
later metal-only changes. After the slew, hold and setup repairs, ``flow/eco.tcl`` sources
``flow/spares.tcl``, which places spare clusters into free sites of the routed stepping-A
database and moves no placed cell. The fill cells are out by then, and the tie nets are routed
with the rest of the ECO.

The clusters stand on a square grid of 175 um centred on the core, 17 columns by 11 lines. Of
these points 164 lie outside the macro halos (10 um) and the pin channels between facing SRAMs,
and each of them gets a cluster. The script finds the macros, halos and rows by query, takes the
halo from the floorplan plan and the channel width from the layout settings, and counts as
occupied every site under a placed cell and every site within one site of a clock net's Metal1
or Metal2 wire. The cells of a cluster go, largest first, to the free sites nearest the grid
point within 60 um, each with its tie cell on its left, on exact sites in the row's
orientation. They are locked through the legal placement, as the held stepping-A cells are, and
set to PLACED before the layout is written.

Each cluster holds two ``sg13g2_sdfrbp_1`` (the scan twin of the kit's reset flip-flop in the
scan swap) and one gate of each logic kind. The mix then grows in the proportions of the
synthesized netlist's own cell counts for as long as the spares and their ties stay within 2%
of the cell area. That netlist has 39,382 AND-OR cells (mostly the ``a22oi`` of the tap
multiplexers), 19,866 inverters, 14,215 buffers, 10,749 two-input NANDs, 8,584 OR-AND cells,
6,616 two-input NORs, 6,553 XOR and XNOR cells and 7 multiplexers. One of each kind comes to
290 um2 a cluster, so the budget of 324 um2 a cluster leaves room for two more AND-OR gates.

Every spare has a ``sg13g2_tielo`` of its own, which ties all its inputs low, and its outputs
are left open. The spare flip-flops are therefore held in reset with their clock, scan input and
scan enable at 0. Their outputs are known from power-up in every simulation, and no edge
reaches them. Every spare, tie cell and tie net is named ``spare_c<cluster>_<kind>_<index>``,
the tie cell and its net with ``_tie`` and ``_tied`` added.

================ ================ =========== ======
Kind             Cell             Per cluster Total
================ ================ =========== ======
scan flip-flop   sg13g2_sdfrbp_1  2           328
AND-OR           sg13g2_a21oi_1   3           492
NAND             sg13g2_nand2_1   1           164
NOR              sg13g2_nor2_1    1           164
inverter         sg13g2_inv_1     1           164
buffer           sg13g2_buf_2     1           164
multiplexer      sg13g2_mux2_1    1           164
OR-AND           sg13g2_o21ai_1   1           164
XOR              sg13g2_xor2_1    1           164
tie cell         sg13g2_tielo     12          1,968
================ ================ =========== ======

The 3,936 cells take 52,966 um2, which is 1.95% of the 2,710,028 um2 of standard cells in the
final layout (``reports/spares.rpt`` of the ECO, and ``make spare-check``).

What the first attempts showed
------------------------------

The first round placed the spares on any free site. The router then left 689 violations, 461 of
them Metal1 shorts and 201 Metal1 spacing, and 678 of them against clock nets. The ECO holds the
clock wires fixed, so that the tree keeps its shapes, and the pins of a spare under such a wire
cannot be reached. The extraction then refused the layout. The sites under clock wires on Metal1
and Metal2 are now taken as occupied, and the next round routed clean. Wires of other nets over
the spares are moved by the router in the same pass.

The second round named each tie net like its tie cell. The layout was sound, but the sign-off's
frozen check reads the written netlist, in which a net and a cell may not share a name, and it
stopped. The tie nets now end in ``_tied``.

Before and after
----------------

The figures before are those of release 1.2's stepping B, from its ECO reports and own checks
(copied to ``build/pic_b_release12/`` before the rerun) and from ``runs/signoff.csv``. The
figures after come from the third round. ``make eco`` ran at 8 threads on the stepping-A
database, whose routed DEF had rebuilt byte-identical to release 1.1's (SHA-256 da00f101...).
The own checks ran as ``make eco-check eco-check-self-test spare-check spare-check-self-test
scan-shift gate-reset gatesim-self-test`` with ``GATE_NETLIST=build/pic_b/eco/pic.v
GATESIM_DIR=build/pic_b/gatesim``, and the sign-off as ``signoff run signoff/pic_b.toml --only
slack,electrical,clocks,frozen,placement,routing,antenna --out build/pic_b_trial``.

=============================================== ===================== =====================
Figure                                          Release 1.2           With spares
=============================================== ===================== =====================
setup, func slow (sign-off)                     +0.717 ns             +0.713 ns
hold, fast (sign-off)                           +0.054 ns             +0.054 ns
setup, func slow / shift slow (eco-check)       +0.495 / +3.508 ns    +0.490 / +3.507 ns
setup, func fast / shift fast (eco-check)       +2.658 / +6.627 ns    +2.652 / +6.626 ns
hold, slow / fast (eco-check)                   +0.210 / +0.033 ns    +0.210 / +0.033 ns
worst data slew, slow (ECO's tables)            0.900 ns              0.900 ns
clock insertion / skew, slow (eco-check)        2.696 / 0.575 ns      2.696 / 0.574 ns
clock insertion / skew, fast (eco-check)        1.151 / 0.265 ns      1.151 / 0.265 ns
clock slew (eco-check)                          0.212 ns              0.212 ns
instances moved (eco-check)                     119, 0.075%           119, 0.075%
cells added by the fixes / resized              88 / 20               88 / 20
hold cells (eco-check)                          0.45%                 0.45%
spare clusters, pitch                           none                  164, 175 um
spares and tie cells, area                      none                  3,936, 52,966 um2
spare share of the cell area                    none                  1.95%
router violations, antenna violations           0, 0                  0, 0
nets the script routes again                    313                   2,281
cell area (sign-off)                            2,657,060 um2         2,710,028 um2
=============================================== ===================== =====================

The spares changed no figure of the ECO's own timing tables (``reports/eco_table.rst``), which
equal release 1.2's to the picosecond in every mode and corner. At the sign-off, setup moved by
4 ps and hold by less than 1 ps. Its other corners read setup +2.782 ns (func fast), +3.569 ns
(shift slow) and +6.652 ns (shift fast), and hold +0.236 ns at the slow corner. Its worst slew is
0.917 ns, at ``_143539_/D`` at the slow corner. The sign-off counts 3,526 nets rerouted against
stepping A, where the script routed 2,281 (1,968 of them tie nets), so the router moved about
1,200 more nets to make way, none of them onto a limit. The ECO stage took 64 s.

Checks
------

``scripts/eco_check.py`` counts a new flip-flop as a spare when its name has the spare prefix
and its clock pin is on a net that only a tie cell drives, and reports 328 of them. Its
self-test moves one spare's clock pin onto a clock net, where the frozen rule must fail.
``scripts/scan_shift.py`` leaves a flop with the prefix and a constant clock out of the rule
that every scan flop is on a chain. Its self-test adds a spare flop to the netlist, once with its
clock on a tie cell, where the trace must pass, and once on a chain's clock net, where it must
fail.

``scripts/check_spares.py`` reads the routed DEF. It requires a cluster within 44 um of every grid
point outside the keep-outs, and none elsewhere, no spare in a halo or channel, neighbouring
clusters a mean of one pitch apart (within 5%), the same content in every cluster with two
flip-flops and at least one of each kind, every spare input on a net that a spare tie cell
drives, every output open, and a share of 1 to 2% of the cell area. Its self-test must fail on a
copy with a spare flip-flop's clock taken off its tie cell, on one with that clock on a clock
net, and on one with a cluster removed. ``spare-check`` and ``spare-check-self-test`` are now in
stepping B's own checks (``SIGNOFF_B_CHECKS`` in ``mk/signoff_b.mk``).

=============================== ====== ======================================================
Own check                       Result Figures
=============================== ====== ======================================================
signoff-b-config-check          pass   the configuration follows stepping A's
eco-check                       pass   moved 0.075%, 0 frozen cells changed, 328 spare
                                       flip-flops apart, hold cells 0.45%, setup met in 4
                                       modes and corners, clock tree as for stepping A
eco-check-self-test             pass   10 broken inputs, the spare's clock on a clock net
                                       among them
spare-check                     pass   164 clusters at 167.5 to 189.6 um (mean 177.6 um),
                                       centres within 11.3 um of the grid, 5,412 inputs tied
spare-check-self-test           pass   3 broken inputs
scan-shift                      pass   8 chains of 3,100 to 3,101 and 59 flops flushed,
                                       328 spare flops off the chains
gate-reset                      pass   control outputs known after every reset
gatesim-self-test               pass   the spare on a clock net and the cut chain fail the
                                       trace, the cut chain fails the flush
=============================== ====== ======================================================

The sign-off's frozen check accepts the spares with ``except = ["spare_*"]`` in
``signoff/pic_b.toml``. It notes 328 allowed changes of the logic and of the clock tree, which
are the spare flip-flops.

The whole sign-off
------------------

Run 1.3-B1 is the whole sign-off of this layout (routed DEF SHA-256 610d9868...), made after
``make signoff-b``'s own checks had passed, as ``signoff run signoff/pic_b.toml -j 8`` in the
working tree, without the release bars. It passed:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
           note: logic: frozen.except allows 328 changes
           note: clock_tree: frozen.except allows 328 changes
   PASS  constrained  19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS pic_b: 31 passed; not applicable: rebuilt, levels, faults

Its figures: setup +0.713 ns (func, slow), hold +0.054 ns (func and shift, fast), workload power
61.25 mW, static drop 0.059% (0.711 mV) on VDD, cell area 2,710,028 um2, 4,021 cells added (3,936
of them spares and ties), 119 moved, 20 resized, 3,526 nets rerouted. The constrained check
passed, so the spare flip-flops' tied clocks, which OpenSTA's ``check_setup`` lists as unclocked
when run by hand, are not counted against it. The record check passed within its 2% bound
against the figures of release 1.2 in runs/signoff.csv, which were not recorded again.

Two earlier whole runs of the same layout were stopped by the kernel, out of memory, when other
runs (a partial sign-off and the own checks of stepping C) took memory beside the sign-off's
DRC and LVS; each had passed every check that it had finished. Those runs gave no verdict.

Run 1.3-B2 repeated the whole sign-off of the same layout (routed DEF SHA-256 610d9868...) with
``--record``, as ``signoff run signoff/pic_b.toml -j 8 --record`` in the working tree at commit
6dc8857, from 18:53 to 19:25 (32 minutes), and wrote stepping B's 16 figures to
runs/signoff.csv in place of release 1.2's. Every check passed, and record, which writes in such a
run and compares nothing, was not applicable:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1534 s
   PASS  ir           2 of 2 items passed, 1544 s
   PASS  rtl          7 of 7 items passed, 1887 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pic_b: 30 passed; not applicable: rebuilt, levels, faults, record

The rows that moved: cell area 2,657,060 to 2,710,030 um2 (+1.99%, the spares), wire length
9,997,890 to 10,008,500 um, setup slack +0.71704 to +0.71341 ns, hold slack +0.05385 to
+0.05403 ns, and power 61.243 to 61.249 mW.
