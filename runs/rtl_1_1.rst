RTL 1.1: clock gates, their proof and their mutants
===================================================

RTL 1.1 adds 36 clock gates to the RTL of release 1.0 (8cd2485) and changes nothing else:
three in the symbol unit in front of its estimate store, its stage-1 carry store and its
stage-2 carry store with the scan flags, two in each lane in front of both contexts and the
segment registers, and one in the sequencer in front of the registers that the register port
writes. The run record "Where the power of release 1.0 goes" chose them. Each gate is a
``pic_clock_gate`` with ``scan_en`` as its test enable, and its enable is the OR of the
conditions under which the registers behind it already load.

The first version gated each of the 128 entries of the symbol unit's stores on its own.
Synthesis stopped on it (``WOPT-004``, a word of the memory ``carry2`` written under more than
one clock), because it builds each store array as one memory. Each store now has one gate, as
has each lane's pair of contexts.

Bench
-----

The locked bench passes unchanged in all twelve runs with the same window cycles
(``signoff run signoff/pic.toml --only lock,design,bench``):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 18 s
   figures: bench_window_cycles=2238 bench_lanes=16

``make activity`` on the 1.1 RTL gives each gate's share of core cycles on the workload
(whole run, 46,951 cycles after both resets):

======================================  ======
gate                                    open
======================================  ======
``u_symbol_unit.u_estimate_gate``       0.54%
``u_symbol_unit.u_carry1_gate``         4.62%
``u_symbol_unit.u_carry2_gate``         5.10%
``g_lane[0].u_lane.u_context_gate``     0.25%
``g_lane[0].u_lane.u_segment_gate``     1.80%
``u_sequencer.u_register_gate``         0.31%
``u_symbol_gate`` (release 1.0)         99.74%
each ``u_lane_gate`` (release 1.0)      33.38%
======================================  ======

A gate behind another gate counts its output pulses, so its share is of core cycles. The
first version of the count took each gate's own input clock as the base, which read the lane
gates' inner gates against the lane clock; the count was corrected before these figures.

Equivalence with release 1.0
----------------------------

Two proofs by the equivalence tool, both passing with exit 0:

``make equiv-release`` proves the synthesized netlist of the 1.1 RTL against the RTL of
8cd2485, with ``scan_en`` held at 0, both clocks listed and registers free, at the ports and
the SRAM pins: ``exit 0, equivalent, 283 s``. It covers the whole block, the top-level wiring of
the test enables included, but it does not pair registers. On the whole block the tool pairs
no registers one to one, even for release 1.0 against its own netlist (28 registers merged or
not found, 4 constant, 124 read by no port).

``make equiv-release-units`` proves each of the three changed modules register by register:
the module of 8cd2485 against the 1.1 module synthesized alone, with the gates read as load
enables (``clock_gates: as_enables``) and ``test_enable`` held at 0.

====================  ================  =====  =======  =========
module                registers paired  gates  outputs  proof
====================  ================  =====  =======  =========
``pic_lane``          481               2      139      1 s
``pic_sequencer``     1,411             1      1,047    4 s
``pic_symbol_unit``   8,955             3      161      65 s
====================  ================  =====  =======  =========

What these claims leave out, as the tool states them:

- ``test_enable`` (``scan_en``) is held at 0, so the test path through the gates is not
  compared. The scan flush of the layout's netlist covers it (gates open in shift).
- ``clock_gates: as_enables`` reads a gate as the enable of its registers and does not model
  the latch's timing. The enable's timing to each gate is held by the sign-off's gating checks
  at both corners in both modes.
- ``polarity: either`` for the sequencer and the symbol unit: registers that reset to 1 are
  stored inverted, since the kit has no presetting flip-flop.
- In the symbol unit, 25 register bits that synthesis drops as unread
  (``last_high_chip[3:0]``, ``next_low_chip[3:0]``, ``sa_symbol[4]``, and ``i_low``, ``q_low``
  and ``weight_low`` in ``u_term_scale``) are also cut from the golden module and read there
  as x. Under ``golden_x: free`` a result that depends on such an x ends without an answer,
  never as a pass, so the pass also shows that they change nothing, but they get no
  next-state comparison of their own.

Broken copies fail. A lane whose segment gate lost ``segment_pop`` from its enable gives
exit 1 with the gate named as the suspect. A symbol unit whose stage-2 gate lost ``scan_sent``
gives exit 2 (no answer, 254 points differ), which fails the target too, though without a
trace. On a one-register pair, a gate whose enable is wider than the load enable passes and a
narrower one fails.

Mutants
-------

The sign-off draws its mutants from the new text. ``signoff run signoff/pic.toml --only
coverage,mutants -j 8`` on the 1.1 RTL:

.. code-block:: text

   PASS  coverage     7 of 7 items passed, 25 s
   PASS  mutants      2 of 2 items passed, 468 s
           note: all: set aside by rule, without proof, and redrawn: 18. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 13 (all): rtl/pic_status_counter.sv:16: u_symbol_unit.u_sym_drop.base[15] stuck at 0
           note: survivor 17 (all): rtl/pic_sync.sv:13: u_sequencer.u_hold_sync.q is never reset
           note: survivor 20 (all): rtl/pic_lane.sv:319: 'walk_slot == s[0]' stuck at 1, in the logic of g_lane[15].u_lane.context_walked
           note: survivor 102 (control): rtl/pic_lane.sv:123: g_lane[14].u_lane.context_active is never reset
           note: survivor 110 (control): rtl/pic_sequencer.sv:1072: u_sequencer.candidate_first stuck at 0 in 'if (dispatch) begin', in the logic of u_sequencer.candidate_first

That is 27 of 30 in the general draw and 18 of 20 in control logic. Mutant 15 (the segment
gate's enable stuck at 1 in lane 11) is a power-saving enable that changes no output: the
sign-off's prover found it equivalent, so its proof replaces it in the count. Mutants 23, 28,
96, 97, 98, 100, 105 and 106 change the load conditions of gated registers, and all were
caught.

Survivors 13, 17 and 110 are release 1.0's survivors 14, 17 and 109 at their new numbers,
with the reasons of the run record "Mutation survivors before release". Survivor 102 is new to
the draw:

- 102, ``context_active`` of lane 14 without a reset. Every other context field still resets to
  0, and each place that reads ``context_active`` also needs a loaded slot
  (``context_loaded``, reset) or a valid chip of a pass, and passes only start after the window
  start's ``lane_clear`` has cleared it. ``own_below`` and ``own_above`` read it with
  ``context_below`` and ``context_above``, which are 0 from reset, so they are 0 either way.
  We did not prove this by tool.

Survivor 20, which release 1.0 listed as believed unreachable, now has a proof by SBY
(``make formal``): a miter of the lane against a copy with ``walk_slot == s[0]`` replaced by
``1'b1`` asserts every output equal in every cycle after reset.

==========================================  ======================  =========
run                                         result                  time
==========================================  ======================  =========
1.0 lane, k-induction (smtbmc z3, helpers)  proved, closes at 1     9 to 18 s
1.0 lane, PDR (abc pdr, outputs only)       proved                  25 to 48 s
1.1 lane with its gates, PDR, multiclock    proved                  414 s
1.0 lane, no environment assumptions        fails at step 5         bounded
another mutant (``term_slot == s[0]``)      fails at step 5         bounded
==========================================  ======================  =========

The 1.1 lane runs with its clock-gate wrapper and a model of the kit's gate cell (the enable
latched while the clock is low), so the proof sees the gated clocks as they are. The proof
rests on three assumptions on the lane's inputs, which restate how the sequencer drives it
and are not proved: a slot is loaded only when it is free, loads alternate between the slots
from slot 0 after a reset or clear, and a slot is released only after the lane has walked it.
The last one reads the lane's own state. Each of the three, dropped alone, gives an output
difference within six cycles, so none can go. The lane's own assertions are left out of the
miter, since they hold only under the whole sequencer.
