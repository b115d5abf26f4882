Stepping A closure
==================

Sign-off run 3 (6695229) failed on two checks, with the size check open. The register
comparison with the RTL could not pair 69 registers, and seven reset pins of the sample writer
had 1.585 ns of slew against 1.5 ns, where the routing stage's own reports showed none. Both
were taken to their cause. The size check passes against the corrected planned size of the
locked limits (244,000 cells, about 122,000 at 16 lanes, corrected after the first synthesis
and not met as first planned).

Runs
----

All runs are ``make signoff`` on a clean checkout in a separate work tree, which rebuilds the
layout from synthesis. The layout of d142c1c and of later commits up to baf7882 is the same, bit for
bit, as the working copy's.

======= ========= ===================================================================== ===========
run     commit    outcome                                                               time
======= ========= ===================================================================== ===========
3       6695229   FAIL on rtl and electrical, size open (the first sign-off record)      68 min
4       87ebf6e   stopped after the timing checks: register, structure, crossing and     about 20 min
                  equiv checks could not read the netlist; slew 1.514 ns on 8 pins
5       d142c1c   FAIL on record only: every other check passed (29 of 30)              43 min
6       baf7882   SIGNOFF PASS, with ``--record``, which writes runs/signoff.csv          29 min
======= ========= ===================================================================== ===========

Run 5's verdict::

  SIGNOFF FAIL pic (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    fail power_mw: 117.62, recorded as 120.42 (within 2.41)
    fail wire_length_um: 1.0082e+07, recorded as 1.0542e+07 (within 2.11e+05)

The record file still held run 3's figures of the older layout. Run 6 records the new ones.
Run 6's verdict::

  SIGNOFF PASS pic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Two attempts at run 6 were killed by the machine's memory limit while other runs went on beside
them (each time the sign-off's own process held about 18 GB); the third ran alone.

Register comparison
-------------------

Synthesis named the bits of unpacked arrays by element (``carry2_valid[2][5]``), while the
sign-off reads the RTL with Yosys, which counts them over the whole array
(``carry2_valid[37]``). 384 registers of the symbol unit's per-user arrays had no partner, and
the registers that read them (the lane and symbol-unit registers named in the pending row) could
not be proved. Synthesis now names array bits as Yosys does (``read_rtl -arrays bits``), and the
equivalence reference is written with the same names, which also brought ``make equiv`` back
from 24 minutes to 28 seconds. The ``[[retimed]]`` list is gone: nothing is retimed.

Run 5::

  rtl registers pass 21748 of 21869 registers' next states proved equal to the RTL
  rtl random pass 0 differences from the RTL in 64 random runs of 20000 cycles
  note: not a full proof: 121 of 67257 compare points rest on 20000 random cycles

The 121 points are arithmetic (the symbol unit's segment product and term scale, the
regeneration's prefix sums, the lanes' code registers behind the tap multiplexers). They were
368 in run 3. We did not try to bring them to zero.

Slew
----

Two causes, each found by reading the failing nets.

The seven pins of run 3 hung on a 1.2 mm reset net of the sample writer driven by an inverter
of size 1, left by repair. The router's timer does not time that net at all (no path through
it, no slew reported), so neither its repair nor its margin could see it. The flow now builds a
tree for each reset synchronizer's output, and for ``scan_en`` and ``test_mode``, once their
loads are placed (``flow/control_trees.tcl``): loads halved along the longer side until a group
has at most eight, a buffer in the middle of each group, buffers sized by the load they see,
repeaters every 500 um, and the whole tree kept from repair. The placer's timing-driven
buffering is kept off these nets until then.

Run 4 then showed eight other reset pins at up to 1.514 ns. Their registers have no reset, and
their reset pins were tied through one tie net from synthesis, which the placer had buffered
across the die on single-drive cells. The router's timer reads no slew on a net that never
switches; the sign-off does. Every tied pin now gets a tie cell of its own before the first
global placement (8,671 high, 949 low).

============================================ ====================== ====================
slow corner, both modes                       run 3 (6695229)        run 5 (d142c1c)
============================================ ====================== ====================
pins over 1.5 ns                              7                      0
worst slew                                    1.585 ns, reset pin    1.318 ns, ``_191846_/A``
worst slew of the control and reset trees     not measured           0.832 ns (``scan_en``)
============================================ ====================== ====================

Flow against sign-off
---------------------

The sign-off extracts once with the kit's nominal rules and takes 1.12 times the capacitance at
the slow corner and 0.88 times at the fast one. The routing stage's repair had used one nominal
extraction for both corners. It now repairs on a copy of the rules with the slow corner's
capacitance, and writes one SPEF per corner the same way, which its reports, the clock check and
the tree check read. ``make correlate`` tables the readings of one routed layout. On the layout
of d142c1c (func mode):

============================================================== ============ ==========
reading                                                         setup, slow  hold, fast
============================================================== ============ ==========
router's timer, one nominal extraction (what the repair saw)    +0.610       +0.058
router's timer, flow's extraction per corner                    +0.145       +0.031
router's timer, sign-off's parasitics                           +0.101       +0.039
OpenSTA, flow's extraction per corner, kit's Liberty            +0.145       +0.031
OpenSTA, sign-off's parasitics, kit's Liberty                   +0.101       +0.038
OpenSTA, sign-off's parasitics, flow platform's Liberty         +0.278       +0.049
sign-off run 5                                                  +0.278       +0.049
============================================================== ============ ==========

The worst slew at the slow corner reads 1.313 ns on the flow's extraction and 1.324 ns on the
sign-off's with the kit's Liberty; the sign-off gives 1.318 ns. On the layout of 6695229 the same
table read +0.435 / +0.020 / +0.001 for the router's three rows, +0.022 and +0.003 for OpenSTA
with the kit's Liberty, and the sign-off +0.156.

So the two timers agree, and the rest splits in two. The extraction per corner brings the flow
within 44 ps of the sign-off's parasitics at the slow corner (the flow is the optimistic one by
that much there, and the pessimistic one for hold). The Liberty files make the larger gap: the
sign-off reads the flow platform's copies of the cells' views (revision 0.1.3), while the flow
reads the kit's (0.1.4), whose pin capacitances are higher. Against the sign-off the flow is
therefore 133 ps pessimistic on setup and 18 ps on hold. We keep the kit's files, since they are
the newer views and leave margin for stepping B.

Trees
-----

``make control-trees`` (``scripts/control_trees.py``) times each tree with OpenSTA on the
routed wires. In shift the test controls are timed as if they switched with ``clk``, since the
constraints hold them constant. On the layout of d142c1c:

================== ======= ========= ================ =============== ==================
tree               loads   buffers   insertion, slow  skew, slow      worst slew, slow
================== ======= ========= ================ =============== ==================
``scan_en``        21,778  4,724     3.875 ns (shift) 2.064 ns        0.832 ns
``test_mode``      3       10        1.269 ns (shift) 0.351 ns        0.633 ns
core reset         13,379  2,366     2.811 ns (func)  1.657 ns        0.714 ns
front-end reset    57      14        0.830 ns (func)  0.399 ns        0.298 ns
hold reset         1       1         0.123 ns (func)  0.320 ns        0.060 ns
================== ======= ========= ================ =============== ==================

Skew is the latest late arrival less the earliest early one, with the 5% derates. The
``scan_en`` tree settles within a tenth of the 40 ns shift period. The check fails, as it
should, at bounds of 1 ns of insertion and 0.5 ns of slew. The floorplan and scan check holds
each tree's structure (only the tree's own buffers between root and loads, at most eight loads a
net, at most 16 levels); it failed on the layout of 6695229, whose ``scan_en`` was buffered by
repair up to 28 levels deep.

Results of run 5
----------------

============================= ===================== =====================
figure                        run 3 (6695229)       run 5 (d142c1c)
============================= ===================== =====================
setup, slow, func             +0.156 ns             +0.278 ns
hold, fast                    +0.053 ns             +0.049 ns
recovery, slow, func          +2.361 ns             +4.541 ns
worst slew, slow              1.585 ns (fail)       1.318 ns
registers proved equal        fail, 69 differ       21,748 of 21,869, the rest by random runs
cells (size check)            121,711 (fail)        122,100
cell area                     2.616 mm2             2.634 mm2
power, workload               120.4 mW              117.6 mW
static drop, VDD / VSS        0.08%                 0.057% / 0.059%
hold buffers (own check)      0.48%                 0.28%
clock insertion / skew, slow  2.49 / 0.44 ns        2.44 / 0.47 ns
============================= ===================== =====================

The worst setup path runs from ``u_sequencer.pipe_slot[6]`` to ``g_lane[5].u_lane.code[1]``
(+0.278 ns, slow, func), the dispatch slot to a lane's code register. The worst hold path runs
from ``u_code_gen.row_data[7]`` into the code RAM's ``A_DIN[7]`` (+0.049 ns, fast). The rooms for
stepping B keep 78.6% and 77.5% of their area open (the floorplan check).

Not run
-------

The kit's extra DRC rules and its density rules, as in the runs before. The strict antenna deck
of the sign-off's closing notes was not run on this layout.
