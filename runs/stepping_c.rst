Stepping C: the metal-only ECO
==============================

Stepping C adds ``STATUS[3]`` (error) and reads ``ID[15:8]`` as 0x02. The change is made on
stepping B's routed database with the spares, in the metal and via layers alone. ``make eco-c``
runs it in four steps: ``scripts/eco_c_patch.py`` finds the difference between the patched
RTL's netlist (``make synth-c``) and stepping B's and builds the patch over nets that stepping B
already has, ``flow/eco_c.tcl`` maps it onto the nearest free spares and connects them,
``scripts/eco_c_route.py`` with ``flow/eco_c_route.tcl`` routes the changed nets on Metal1 to
Metal3 with every other wire held, and ``flow/eco_c_final.tcl`` checks, extracts and writes the
layout. The figures below come from ``make eco-c`` on the second stepping-B database with spares
(eco.odb SHA-256 a38c67ae49f9...), at 8 threads, unless a row names another run.

The difference
--------------

Each register's next state was simulated in both netlists on the same random values of every
register, SRAM output and port (64,000 patterns in blocks of set biases, with register words
forced to all zeros or all ones in some blocks and dense samples near the patterns that meet a
rare function). One register is new and three read-data registers changed; nothing else differs.

=================================== ===========================================================
register                            change
=================================== ===========================================================
``u_sequencer.status_error``        new: set by a counter event, held unless STATUS is written
``u_sequencer.reg_rdata[3]``        takes ``status_error`` on a read of 0x02
``u_sequencer.reg_rdata[8]``        0 on a read of 0x00 (was 1)
``u_sequencer.reg_rdata[9]``        1 on a read of 0x00 (was 0)
=================================== ===========================================================

The new register's next state splits into a set term (its value with the register at 0) and a
hold term. The read-data changes split into a select (where the new D differs from the old one)
and the old D net. Each of these functions was matched against every net of stepping B's
netlist by its values, and an SMT solver (Z3) then proved the next state of all four registers
in the patched stepping B equal to the patched RTL's netlist. A first version without the solver
took a net that equalled the symbol unit's drop event on every sampled pattern but also followed
a write to ``SYM_DROP``'s clear; the equivalence checker found it (inconclusive, with the
differing case), which is why the solver's proof is now part of the patch step.

=============================================== ========================================= ==========================
function                                        from existing nets                        from spares
=============================================== ========================================= ==========================
``output_drop``                                 the register's sequencer-side net9916     an inverter
``abandon`` (``hold && processing``)            _020499_ (inverted)
``window_drop``                                 _091500_ (inverted)
``sym_drop_event`` (``drop_step != 0``)         four parts of the SYM_DROP counter's step
                                                test (_102174_, and _097958_, _097961_,
                                                net26041 inverted)
OR of the four events                                                                     four NAND2, two NOR2
write decode of ``STATUS``                      ``write_strobe`` (net34990) and the       a NAND2
                                                address decode of 0x02 (_059196_)
read select of 0x02                             read strobe (_067064_) and address        a NOR2
                                                decode (_059195_), both inverted
read select of 0x00                             _067133_
next state of ``status_error``                                                            an AND-OR-invert and an inverter
new D of ``reg_rdata[3]``                       old D net _067429_                        a MUX2
new D of ``reg_rdata[8]``, ``[9]``              old D nets _067452_, _067456_             a MUX2 each (clear, set)
=============================================== ========================================= ==========================

The names of the found nets are stepping B's. Their RTL names rest on the patched netlist's own
structure (the drop event, for example, is the NAND4 of four step tests there); the proof covers
what they compute.

The synthesized netlist has no net for the OR of the four events, nor for the STATUS write
decode, nor for the read of 0x02, since the released RTL never combined them. Where a function
exists in both polarities, the patch takes the copy nearest the register block, so
``output_drop`` comes from its sequencer-side net and an inverter rather than from the far
inverted copy beside ``u_regen``.

Spares used
-----------

The patch step writes 14 gates of the kinds above; the layout step maps each onto the nearest
free spare that can take its function and adds repeaters where an existing net would grow a long
branch. In the layout:

========= ===================== ===== =========================================================
kind      cell                  used  as
========= ===================== ===== =========================================================
flop      sg13g2_sdfrbp_1       1     ``status_error`` (spare_c137_flop_1)
a21oi     sg13g2_a21oi_1        8     the next state, three NAND2, a NOR2, two inverters, one of
                                      them in a repeater
nand2     sg13g2_nand2_1        2     the event OR
nor2      sg13g2_nor2_1         2     the event OR, an inverter of a repeater
inv       sg13g2_inv_1          1     the next state
mux2      sg13g2_mux2_1         3     ``reg_rdata[3]``, ``[8]`` (clear), ``[9]`` (set)
buf       sg13g2_buf_2          1     repeater of the old D of ``reg_rdata[3]``
========= ===================== ===== =========================================================

An AND-OR-invert serves as a NAND2 with B1 left on its tie cell, as an inverter with A1 and A2
left there, and as a NOR2 with A1 and A2 on one net; a MUX2 clears its A0 where S is 1 with A1 left
low, and sets it with A1 on S. So the three AND-OR-inverts of a cluster serve before a farther
cluster's gate. The gates stand in clusters 122, 137 and 138, at most 180 um from the point that
their loads and inputs set.

Two rules came from trial sign-off runs on earlier layouts of this ECO. The electrical check
found ``_067133_`` (the read select of 0x00, a NOR3 at x = 1039 um) at 3.1 ns of transition,
because its two new loads lay 240 to 400 um west of it, and a net that had 8 loads before took a
ninth. Now a net takes a new load only below 8, and a net whose nearest pin lies more than 200 um
from its new load gets a spare buffer, or two spare inverters, in the first half of the way. And
a spare whose used input pins lie under another net's wire on Metal1 or Metal2 is skipped (863 such
pins in stepping B), because the router may find no way into them: one such pin, under a
reset-tree wire in cluster 138, left a short in an earlier run.

The new flip-flop
-----------------

=============== ============================ =====================================================
pin             net                          choice
=============== ============================ =====================================================
CLK             clknet_leaf_45_clk           ungated leaf of clk, 5 sinks before (at most 7), 15 um away
RESET_B         core_reset_tree_650_out      leaf of the core reset tree, 6 loads, 17 um away
SCE             scan_en_tree_1812_out        leaf of the scan-enable tree, 5 loads, 11 um away
SCD             u_sequencer.last_window[3]   scan hop last_window[3] -> last_window[2], chain 1
Q               u_sequencer.status_error     the read mux, its own hold, last_window[2]/SCD
=============== ============================ =====================================================

The leaf's sinks are ``u_sequencer.restart_window[6]``, ``pending_window[0]``, ``[2]``, ``[3]``
and ``last_window[3]``, all at 2.497 ns at the slow corner, 0.2 ns ahead of the tree's latest sink
(2.697 ns); a leaf qualified only with its latest sink 0.1 ns or more ahead. The spare sits 77 um
from the read-data registers. ``last_window[3]`` is on the same leaf and ``last_window[2]`` on a
sibling leaf of the same buffer, so chain 1 grows from 3,100 to 3,101 flops, the new one at
place 1,775.

Routing
-------

The router moves sound wires of other nets to make way, and an incremental session takes the
whole wire off a net whose pins change, so neither the stock ECO route nor a layer range alone
holds the upper masks. Each method was tried on a dummy change of release 1.2's stepping B
(eight gate inputs near the read-data registers moved to nets 150 to 250 um away), with the
layers counted by ``scripts/eco_c_layers.py`` against the start DEF:

=============================================================== ======== ============================
method                                                          nets     layers changed
=============================================================== ======== ============================
incremental global route, wires destroyed, detailed route       16       Metal1 to Metal5 (Metal4 +939 um)
the same without destroying the wires                           16       Metal1 to Metal5
the same with the changed nets kept to Metal1 to Metal3         19       Metal1 to Metal5 (Metal4 removed, 3 neighbours moved)
other nets held as special nets, incremental session            16       Metal1 to Metal5 (Metal4 +1,004 um)
other nets held, no incremental session, Metal1 to Metal3       16       Metal1 to Metal5 (Metal4 of 3 nets removed)
other nets held, no incremental session, no layer range         16       Metal1 to Metal5 (old wires kept, new ones on Metal4)
other nets held, Metal4 and Metal5 obstructed                   16       Metal1 to Metal5 (Metal4 of 3 nets removed)
=============================================================== ======== ============================

Held nets keep their wires exactly, but a changed net's own wire above Metal3 is either rerouted
or joined by new wire on Metal4. The method kept for stepping C therefore routes in a scratch
layout from the edited DEF: every unchanged net is held as a special net, each changed net that
gains pins keeps its wires as a fixed pin of its own (its part on Metal1 to Metal3 nearest the new
pins; its other parts stand as a special net), a net that loses a pin is cut back to the nearest
junction, or to a via up to Metal4, and a net on Metal1 to Metal3 alone that loses a pin is routed
again whole. The router reaches only the new pins, on Metal1 to Metal3. Its new wires are spliced
beside the kept ones, their ends drawn onto the kept wires' nodes where they stop just short, and
the spliced layout is checked in full. A short or a spacing fault that the scratch layout could
not show (its kept wires are ports there) is mended by routing the named net again with every
other net held, where that net lies on Metal1 to Metal3 alone (one net, _091500_, in this run).

Against stepping B's routed DEF (``make eco-c-layers``):

========== ====== ========= ========= ============ ============
layer      nets   shapes +  shapes -  wire + um    wire - um
========== ====== ========= ========= ============ ============
Metal1     55     92        102       6.8          29.6
Via1       54     77        44
Metal2     54     446       129       1,881.9      150.8
Via2       45     143       33
Metal3     45     293       60        2,151.7      488.4
========== ====== ========= ========= ============ ============

No cell changed (414,550 components, fill included), and Via3 to TopMetal1 are unchanged: the
change costs five masks, Metal1 to Metal3 with Via1 and Via2. 55 nets changed, 18 of them new. The
router's check found 0 violations, 0 wiring faults and 0 antenna violations on the layout.

Results
-------

The layout is that of ``make eco-c`` (routed.def SHA-256 33db96cef9a6...); the sign-off rows are
trial runs of one group each (``signoff run signoff/pic_c.toml --only GROUP``), not the whole
sign-off.

================================================ ============================================== ===========================
check                                            result                                         source
================================================ ============================================== ===========================
patched RTL's netlist against its RTL            equivalent                                     ``make equiv-c``
stepping C against the patched RTL's netlist     equivalent (scan held off), 6 s                ``make equiv-eco-c``
frozen: base_layers, clock_tree, pins,           12 of 12 passed; 0 cells added, removed,       trial, frozen
pin_order, outline, Via3 to TopMetal1            resized or moved; 55 nets rerouted
equiv                                            6 of 6 passed                                  trial, equiv
slack, both modes, three corners                 39 of 39 passed; setup +0.713 ns, hold         trial, slack
                                                 +0.054 ns (stepping B: the same)
electrical                                       19 of 19 passed                                trial, electrical
clocks                                           16 of 16 passed                                trial, clocks
routing                                          6 of 6 passed                                  trial, routing
clock tree, slow                                 insertion 2.696 ns, skew 0.574 ns (stepping B  ``make clock-check-c``
                                                 0.574 ns), 21,712 sinks (B 21,711)
clock tree, fast                                 insertion 1.151 ns, skew 0.265 ns              ``make clock-check-c``
clock slew                                       0.212 ns slow, 0.116 ns fast                   ``make clock-check-c``
layers                                           Metal1 to Metal3, Via1, Via2; no cell changed  ``make eco-c-layers``
scan flush                                       8 chains, chain 1 at 3,101, flushed            ``make scan-shift-c``
control outputs after reset, four-state          known after both resets and each alone; reads  ``make gate-reset-c``
                                                 of ID, CTRL and STATUS known
moved, frozen cells, hold cells                  0 moved, 0 frozen cells changed, hold cells    ``make eco-check-c``
                                                 0.45% of the cell area
setup kept at both corners (OpenSTA, kit         func slow +0.490 ns (B +0.490), shift slow     ``make eco-check-c``
Liberty)                                         +3.507, func fast +2.653 (B +2.652), shift
                                                 fast +6.626
================================================ ============================================== ===========================

The new sink moved its leaf's five sinks from 2.497 to 2.518 ns at the slow corner, still 0.18 ns
ahead of the tree's latest sink, so the skew did not change. The new flip-flop's clock arrives at
2.518 ns late and 2.234 ns early.

Timing of the changed paths
---------------------------

Worst slack at each changed path end, on stepping B's layout and on stepping C's, each mode and
corner in a timer session of its own on the flows' parasitics (``make eco-c-paths``, OpenSTA, 60 ps
of hold uncertainty):

=========================================== ====== ============= ============= ============ ============
path end                                    mode   setup slow B  setup slow C  hold fast B  hold fast C
=========================================== ====== ============= ============= ============ ============
``reg_rdata[3]`` D                          func   +2.172        +1.486        +0.314       +0.351
``reg_rdata[8]`` D                          func   +2.490        +2.065        +0.306       +0.450
``reg_rdata[9]`` D                          func   +2.604        +2.467        +0.346       +0.427
``status_error`` D (spare_c137_flop_1)      func   (spare)       +2.241        (spare)      +0.304
``status_error`` SCD, from last_window[3]   shift                               (spare)      +0.201
``last_window[2]`` SCD, now from the new    shift                               +0.186       +0.223
flip-flop
=========================================== ====== ============= ============= ============ ============

The worst setup path into ``reg_rdata[3]`` still starts at ``port_addr[5]`` and loses 0.69 ns to
the repeater, the read-select NOR and the MUX2 with their wires; the new register's worst path
starts at the symbol unit's ``scan_state[0]`` and runs through the drop event's parts and the OR.
The scan hop holds by +0.201 and +0.223 ns in shift mode at the fast corner.

What failed or went unchecked
-----------------------------

The reset check failed on stepping C with the released reset bench, which expects ``ID`` 0x504901
after every reset and read 0x504902, three times; every control output was known after each reset,
and no read, ``STATUS`` included, returned an unknown bit. ``make gate-reset-c`` now runs the
patched copy of the bench that expects 0x02 and passes (3 s), as does its self-test with the scan
flush's (``make gatesim-self-test-c``).

Not run: the ECO check's self-test on stepping C (``make eco-check-self-test-c``), and the
stricter antenna deck of the closing notes on the GDS. DRC, LVS and the bench on stepping C's final
netlist ran within the whole sign-off only (below).

The whole sign-off
------------------

The layout of commit bed9ce5 (routed DEF SHA-256 33db96ce...), with its GDS made again by
``make gds-c``, was signed off as ``signoff run signoff/pic_c.toml -j 8`` in the working tree,
without the release bars. The first whole run passed every check but one:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       12 of 12 items passed
           note: clock_tree: frozen.except allows 1 changes
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  rtl          7 of 7 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for pic_c: run once with --record, and commit it
   SIGNOFF FAIL pic_c (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

A new level has no row in runs/signoff.csv until a run records one, so run 1.3-C1 repeated the
whole sign-off with ``--record`` on the same layout: every check passed, and the record check, with nothing to compare,
wrote the level's first 16 figures.

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pic_c: 30 passed; not applicable: rebuilt, levels, faults, record


Its figures: setup +0.713 ns (func, slow), +2.782 ns (func, fast), +3.569 ns (shift, slow), hold
+0.054 ns (fast), worst data slew 0.952 ns, workload power 61.26 mW, static drop 0.059% (0.711 mV)
on VDD, no cell added or moved and 55 nets rerouted against stepping B. The equiv check proved all
21,762 registers, 108 outputs and 1,728 macro inputs against the patched RTL's netlist, and the rtl
check 21,748 of 21,870 next states, with 122 of 67,260 compare points on 20,000 random cycles.
An earlier whole run of the same layout was stopped by the kernel, out of memory, beside a second
sign-off, and gave no verdict. The second one came from ``make -n signoff-c``: make runs a recipe
line that calls ``$(MAKE)`` even under ``-n``, and that line of ``signoff-c`` also starts the
sign-off, so the target must not be tried with ``-n`` while a sign-off runs.
