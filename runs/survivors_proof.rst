Proofs of the mutation survivors
================================

The sign-off's mutation draw on RTL 1.1 leaves four survivors, and the run record RTL 1.1 gives
reasons for them that no tool had checked. Survivor 13 now has a test in the STATUS.error proof
(run record STATUS.error proof). For 17, 102 and 110 we built miters, each unit against a
mutated copy of itself, with the same free inputs, so that every output must match in every
cycle after reset. The mutants follow the sign-off's own, as its mutated netlist shows them.

======== ======================================================= =====================
survivor mutant                                                  unit
======== ======================================================= =====================
17       ``u_sequencer.u_hold_sync.q`` never reset                sequencer
110      ``u_sequencer.candidate_first`` stuck at 0 in the        sequencer
         dispatch states IDLE and DONE (``if (dispatch) begin``)
102      ``g_lane[14].u_lane.context_active`` never reset (slot   lane
         1 as in the mutated netlist, and slot 0 as a second
         case)
======== ======================================================= =====================

How the miters are built
------------------------

``formal/survivors.py`` copies the RTL, writes the mutated copies, and runs 14 SBY tasks four at
a time (``make formal-survivors``). A proof passes only as a proof, and a self-test only as a
counterexample on a named assertion. An error, a time-out or an undecided result fails either
way, which a run with a 30 s time-out was seen to do.

- The sequencer miter (``formal/pic_sequencer_miter.sv``) holds both copies behind the core
  reset synchronizer, as the top does. The mutant's finger table macro is deleted and its read
  data tied to the original's, whose macro is cut to a free word each cycle. That is sound
  because the SRAM's pins of the two copies are asserted equal in every cycle.
- The lane miter is the one of survivor 20 (``formal/pic_lane_miter.sv``) with its outputs only
  and without its three slot assumptions.
- Every register of both copies starts at 0, so that their registers pair one to one. The
  reset, which the first step must hold, and the first clock edge overwrite that before any
  check. A mutated flip-flop without a reset still reaches any value: the hold synchronizer's
  output loads its first stage on an edge in reset, and the lane's slot flag is loaded during a
  reset by a free load.
- Clock gates are the kit cell's model, and the tasks marked multiclock model every clock edge.
  The assertions of the RTL itself are taken out, since they hold only under the whole block.
- Engines: ``abc scorr; pdr`` for the miter proofs, ``abc scorr; bmc3`` for their self-tests,
  ``smtbmc`` with Yices for the sequencer's clear property (by induction) and its self-test.

Results
-------

At commit d325ce8, ``make formal-survivors`` took 4.0 minutes of wall time::

      17 proof          expected PASS, got PASS in 74 s  ok
      17 selftest       expected FAIL, got FAIL in 173 s  ok
           step 9: pic_sequencer_miter.sv:318: assert (reg_rdata[0] == reg_rdata[1]);
     110 gated          expected PASS, got PASS in 77 s  ok
     110 unmasked       expected FAIL, got FAIL in 133 s  ok
           step 90: pic_sequencer_miter.sv:404: assert (candidate_first[0] == candidate_first[1]);
     110 first          expected PASS, got PASS in 5 s  ok
     102 proof          expected PASS, got PASS in 76 s  ok
     102 slot0          expected PASS, got PASS in 67 s  ok
     102 clear          expected PASS, got PASS in 2 s  ok
    survivors 17, 110 and 102 proved, and every self-test failed

============================ ======================= ===================================
task                         result                  what it shows
============================ ======================= ===================================
17 proof                     proved (multiclock)     17 changes no sequencer output
17 selftest                  fails at step 9         ``q`` stuck at 1 changes ``reg_rdata``
110 gated, 110 open          proved                  110 changes no sequencer output but
                                                     the first flags while their valid is
                                                     0 (with the register gate modelled,
                                                     and held open)
110 selftest                 fails at cycle 89       ``candidate_first`` dropped in RUN for
                                                     a stalled chip changes it while valid
110 unmasked                 fails at cycle 90       110 does change ``candidate_first``
                                                     while ``candidate_valid`` is 0
110 first                    proved                  a lane's outputs do not depend on a
                                                     first flag while its valid is 0
110 first_selftest           fails at step 3         a lane that reads the candidate's flag
                                                     without its valid changes ``stall``
102 proof, 102 slot0         proved (multiclock)     102 changes no lane output, for either
                                                     slot
102 selftest                 fails at step 3         the flag stuck at 1 changes ``stall``
102 unassumed                fails at step 5         without the clear-first environment
                                                     102 changes ``term_req``
102 clear                    proved (induction)      the sequencer sends no chip to a
                                                     lane's tap or contribution stage
                                                     before its first clear after reset
102 clear_selftest           fails at step 2         a sequencer that dispatches outside
                                                     windows breaks it
============================ ======================= ===================================

Multiclock steps are half cycles. The 110 counterexample: a pass's first chip is set up with
``candidate_first`` at 1, a front-end reset abandons the window, and the flush sends the
dispatch to IDLE, where the original keeps the flag and the mutant clears it, while
``candidate_valid`` is 0.

Each survivor's proof therefore rests on one environment property, and that property is proved
on the other unit with free inputs: for 102, that no chip reaches the lane before its first
clear (``formal/pic_lane_clear_first.sv`` assumes it, ``formal/pic_sequencer_clear_first.sv``
proves it, with an invariant that nothing is loaded or dispatched before then); for 110, that the
lanes read a first flag only with its valid (task ``first``, a lane against a copy that sees a
free flag while the valid is low). Survivor 17 needs none. So 17, 102 and 110 change no output of
the block.

What this does not cover
------------------------

- The composition of each survivor's proof with its environment's proof is our reasoning on how
  ``pic`` connects the two units (the lane's ``clear``, ``tap_valid`` and ``contrib_valid`` are the
  sequencer's ``lane_clear`` and pipe stages, and the first flags go to the lanes alone). No run
  checks the two together.
- Nothing is checked before the first clock edge after power-up, and later resets are checked.
- The finger table's read data are free in every cycle, which is sound for these equivalences
  but does not model the macro's reads.
- Scan enable is held at 0 in the lane miter, as in survivor 20's job, so the lane's gates in
  scan are not covered for 102. The sequencer miter leaves it free.
- Survivor 110's self-test and its unmasked run use the single-clock model with the register
  block's gate held open, which is exact because every register behind that gate loads only
  under its enable; a multiclock search to about 185 steps did not end within 15 minutes.
- The PDR runs are not exactly repeatable from run to run: an earlier form of the clear
  property, two assertions under ``abc pdr``, took from 29 s to over 15 minutes on the same
  model. A strengthening invariant and induction replaced it, and the other PDR tasks took within
  10% of their times here in four runs.
- The sign-off's mutation count still lists the three as survivors, since it reads its own runs
  and not these proofs. The task runs outside CI.
