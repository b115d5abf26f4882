STATUS.error proof
==================

Stepping C's new bench case, ``registers_c``, reaches each case of the table in the Voltri-PIC
interface, section Stepping C, but two: no counter reaches 0xFFFF within the bench's time, and
the cases where an event meets a clear are aligned for the bench's default seed only. This
record gives the proof that covers both at the level of the two units that hold the change, on
the patched RTL.

What is proved
--------------

``formal/status_c_check.sv`` holds three checkers, which ``formal/status_c.sby`` binds into the
patched sequencer and symbol unit, one task each. ``scripts/status_c_proof.py`` copies the
patched RTL (``build/pic_c/src/rtl``, written by ``make pic-c-rtl``), runs the three tasks, and
passes only when each ends in a proof and its model holds every property that the script lists.
The finger table's SRAM macro is a black box whose read data are free, and the RTL's own
assertions are taken out, since they hold only under the whole block. Every input of a unit is
free.

Tasks ``seq`` and ``sym`` relate one ``clk`` edge to the next, with the core reset high at both,
and are proved by induction from any state of the unit (SBY, ``smtbmc`` with Yices, depth 3,
multiclock on). They therefore hold for every value of the counters and for every alignment of
an event with a write:

============================ ==================================================================
property                     statement
============================ ==================================================================
``error_set``                an event of any of the four counters sets ``STATUS.error``, whatever
                             its counter holds and whatever write executes in the same cycle
``error_cleared``            a write to ``STATUS`` in a cycle without an event clears the bit
``error_held``               with neither, the bit keeps its value (a front-end reset alone
                             changes it only through the window that it abandons)
``error_reset``              the core reset clears the bit
``late_counts``,             ``LATE_WINDOW``, ``ABANDONED`` and ``RES_DROP`` each add their
``abandoned_counts``,        event's step, saturating at 0xFFFF, unless cleared
``res_drop_counts``
``res_drop_clear_wins``      a write that clears ``RES_DROP`` leaves it at 0, even with an event
``late_saturated``,          a counter at 0xFFFF stays there when an event comes
``abandoned_saturated``,
``res_drop_saturated``
``status_read``              a read of ``STATUS`` returns the bit at [3], 0 at [2] and above [3]
``id_read``                  a read of ``ID`` returns 0x02 at [15:8]
``sym_event_is_count``       the symbol unit's event is 1 exactly when ``SYM_DROP`` has
                             something to count
``sym_counts``,              ``SYM_DROP`` adds the dropped symbols up to 0xFFFF, stays at 0xFFFF,
``sym_saturated``,           and rises on every event below it
``sym_event_counts``
``sym_clear_keeps``          a write that clears ``SYM_DROP`` keeps the count of its cycle
============================ ==================================================================

With ``error_set`` and the saturation properties, an event at a saturated counter sets the bit
and leaves the counter at 0xFFFF; with ``error_set`` and ``res_drop_clear_wins``, a ``RES_DROP``
event in the cycle of its clear reads 0 and sets the bit; with ``error_set`` and
``error_cleared``, an event in the cycle of a ``STATUS`` write leaves the bit set. These are the
table's rows that the bench case reaches only at one alignment or not at all.

Task ``port`` proves, from the core reset and for reachable states only (SBY, ``abc pdr``), that
no ``LATE_WINDOW`` event and no ``ABANDONED`` event falls in a cycle in which a register write
executes. The RTL gives those two counters' clears priority over their events, as in steppings
A and B, while the interface states only ``RES_DROP``'s clear as winning; the proof shows that
the difference cannot be seen at the port. It assumes that the top four bits of the front end's
Gray chip pointer hold for at least 16 ``clk`` cycles after each change; they change once every
32 chips, about 960 cycles. Without the assumption the proof fails (ticks on consecutive cycles
can then meet a write), and with the pointer held for 4 cycles it still holds. A front-end
reset that sets the pointer to 0 within 16 cycles of a pointer step breaks the assumption, and
that case is not covered.

Self-test
---------

``make status-proof-self-test-c`` plants 18 faults, one in each copy of the patched RTL, and
runs the task that should see it; each must end in a counterexample on the property named for
it, and an error, a time-out or a proof fails the self-test. Each fault is written so that every
counterexample breaks the named property, since the solver may pick any one. The faults: the
clear given priority over the event; the ``SYM_DROP`` event, or the residual cut, left out of
the event; a write to ``STATUS`` ignored; the clear also decoded at another address; the bit set
by reset; ``RES_DROP``'s clear losing to its event; ``ABANDONED`` counting late windows;
``LATE_WINDOW`` wrapping at 0xFFFF; the bit
read at ``STATUS[2]``; ``ID[15:8]`` left at 0x01; a late window counted outside windows; an
abandon outside windows; the symbol unit's event on every drop scan; ``SYM_DROP`` leaving 0xFFFF
on an event; ``SYM_DROP`` missing single drops; ``SYM_DROP``'s clear losing the cycle's count;
and the sign-off's survivor 13 of RTL 1.1 (``u_symbol_unit.u_sym_drop.base[15]`` stuck at 0),
which the bench cannot reach, since it needs 32,768 dropped symbols. ``sym_counts`` catches it.
The counter's file, ``rtl/pic_status_counter.sv``, is the same in RTL 1.1 and in stepping C's
patched copy, so this is a test of steppings A and B and the derivative too, though not one
that the sign-off's mutation count reads.

Run
---

At commit 65418ce, ``make status-proof-c status-proof-self-test-c`` in 66 s of wall time (the
self-test four faults at a time)::

    PASS task seq: sby PASS in 2 s, 13 of 13 properties in the model
    PASS task sym: sby PASS in 11 s, 5 of 5 properties in the model
    PASS task port: sby PASS in 5 s, 2 of 2 properties in the model
    PASS STATUS.error proof
    PASS fault 7 (counters wrap at 0xFFFF): sby FAIL in 2 s, failed late_counts late_saturated res_drop_counts res_drop_saturated; expected late_saturated
    PASS fault 10 (late window outside windows): sby FAIL in 41 s, failed no_late_on_write; expected no_late_on_write
    ...
    PASS self-test of the STATUS.error proof

All 16 faults were caught. At commit ffb5018, which adds survivor 13 as the 17th fault, the same
targets gave the same three proofs and caught all 17 faults in 68 s::

    PASS fault 15 (SYM_DROP's base[15] stuck at 0 (the sign-off's survivor 13)): sby FAIL in 11 s, failed sym_counts sym_event_counts; expected sym_counts
    PASS self-test of the STATUS.error proof

CI on a clean clone of 86dbd8c (16 faults) then failed the self-test: the wrapping counters,
planted in the sequencer's shared saturating add, gave a counterexample on ``RES_DROP``'s
properties and not on ``LATE_WINDOW``'s, which the fault named. The solver may pick any
counterexample, so at a7734d0 each fault can break only the property it names, and the
ambiguous clear fault became two. There, the same targets gave the same three proofs and caught
all 18 faults in 71 s::

    PASS fault 3 (write to STATUS ignored): sby FAIL in 2 s, failed error_cleared; expected error_cleared
    PASS fault 4 (clear at another address): sby FAIL in 2 s, failed error_held; expected error_held
    PASS fault 8 (LATE_WINDOW wraps at 0xFFFF): sby FAIL in 2 s, failed late_counts late_saturated; expected late_saturated
    PASS self-test of the STATUS.error proof

Both targets run in CI after the bench and coverage on the patched RTL, and in stepping C's own
checks.

What this does not cover
------------------------

- The proof is on the patched RTL. Stepping C's netlist is tied to it by the sign-off's
  equivalence with the patched RTL's synthesized netlist and its rtl check, not by this proof.
- The events themselves are the RTL's signals: whether a late tick, an abandon, a residual cut
  or a symbol drop happens when the interface says rests on the locked bench, as in steppings A
  and B. The residual cut comes from the regeneration unit and is a free input here.
- The read path from the read multiplexer to ``reg_rdata`` is unchanged RTL and is held by the
  bench, which also reads ``STATUS`` in the cycle of a first event for the default seed.
- The bench case still has no event at saturation; the proof stands in for it.
