Mutation survivors before release
=================================

The mutation check passed its bars with 27 of 30 in the general draw and 18 of 20 in
control logic, but five mutants survived. We ran ``signoff run signoff/pic.toml --only
mutants`` on the working copy after commit de2f426 (out folder ``base``) to get their lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 584 s
     survivor 14 (all): rtl/pic_status_counter.sv:16: u_symbol_unit.u_sym_drop.base[15] stuck at 0
     survivor 17 (all): rtl/pic_sync.sv:13: u_sequencer.u_hold_sync.q is never reset
     survivor 20 (all): rtl/pic_lane.sv:305: 'walk_slot == s[0]' stuck at 1, in the logic of g_lane[15].u_lane.context_walked
     survivor 101 (control): rtl/pic_sequencer.sv:1235: u_sequencer.symbol_idle stuck at 1 as the condition of 'end else if (symbol_idle) begin', in the logic of u_sequencer.window_state
     survivor 109 (control): rtl/pic_sequencer.sv:1062: u_sequencer.candidate_first stuck at 0 in 'if (dispatch) begin', in the logic of u_sequencer.candidate_first

To see whether any run reached them, we built the sign-off's mutated design with a copy of
the testbench that prints every output in every cycle, and compared each mutant with the
unmutated design over all twelve runs. Mutants 17, 20, 101 and 109 gave the same outputs
in every cycle of every run, so no check on the existing stimulus could catch them.

Mutant 101 now has a test
-------------------------

In the mutated design a window leaves its end state when the wait counter reaches 4,
even if the symbol unit is still busy. The window end pulse, the output start and the
reset of the counter still wait for the symbol unit. In normal operation the unit is idle
3 cycles after the end state is entered, one cycle before the counter reaches 4, so
nothing changes. A front-end reset that arrives during that wait abandons the window and
leaves the counter where it stood. If that value is 2 to 4, the next window checks the
symbol unit too early. The mutant then skips that window's end, and every later window's
end as well. The residual output and the soft symbols stop, and ``MISSING_EST`` counts.

The ``fe_reset`` case now has a third front-end reset. It is listed 6 chips into window 4
of the second new frame and is held back by 272 front-end cycles while the samples pause,
so it lands 3 cycles into window 4's wait. The case then checks two more windows after the
restart against the model. Finger 0 was moved by one chip for that frame, because with the
first frame's timing every offset missed the three usable cycles. The unmutated design
passes, and the mutant fails the ``fe_reset`` run (``mutants/runs/101.log`` of the final
check):

.. code-block:: text

   ERROR ... chip 3824: read of 07 (stimulus line 349) gave 0000002f, expected 00000000 under ffffffff
   ERROR ... chip 3856: 2048 residual words received, 2560 expected
   ERROR ... chip 3856: 120 soft symbols received, 150 expected
   BENCH FAIL 3 errors

The test rests on the cycle timing of the frozen RTL and of the bench's first seed. An
offset one front-end cycle longer lets window 4 finish, and the case then fails because the model
expects it abandoned.

Survivors without a test
------------------------

=================================================== ==========================================
Mutant                                              Why no run catches it
=================================================== ==========================================
14, SYM_DROP counter top bit stuck at 0             Needs 32,768 dropped symbols. A window
                                                    scan sends at most 64 (8 users at SF 16),
                                                    so that is 512 windows, 65,536 chips,
                                                    17.1 ms of signal and about 2.0 million
                                                    core cycles. The bench simulates about
                                                    0.26 ms a second, so this run alone would
                                                    take over a minute, while the 40 s limit
                                                    holds all twelve runs (29 s now). A skip
                                                    cannot help, because the block is
                                                    stopped during it.
17, hold synchronizer output never reset            The flop still loads its first stage,
                                                    which reset clears, so it is 0 from the
                                                    first clock edge of any reset. It differs
                                                    only between the reset's assertion and
                                                    that edge (under 8.68 ns), while every
                                                    output is held low by the reset. STATUS
                                                    is the same in every cycle.
20, lane 15 context-walk compare stuck at 1         A skip then also marks the other slot as
                                                    walked. The walker reaches a slot only
                                                    after walking or skipping the other one,
                                                    and the loader fills the slots in pass
                                                    order, so the other slot is always walked
                                                    or empty at a skip, or is being loaded in
                                                    that cycle, which takes precedence.
109 (control), candidate_first stuck at 0           Only the value held in the idle and done
                                                    states changes, while candidate_valid is
                                                    0. Every pass sets the flag to 1 as it
                                                    starts, and the lanes and the history use
                                                    it only with a valid candidate or chip.
=================================================== ==========================================

The sign-off's prover decided none of 17, 20 and 109, as it gives up on this design's size. The
reasons above are ours, backed by the cycle-by-cycle comparison.

Results
-------

The final check ran ``--only bench,mutants,coverage`` on the working copy after commit
de2f426 with the new case (out folder ``final``). Mutant 101 is caught by ``fe_reset``,
and the other four survive as above:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 84 s
   PASS  coverage     7 of 7 items passed, 91 s
   PASS  mutants      2 of 2 items passed, 683 s

=========================== ======================== ========================
Item                        Before                   After
=========================== ======================== ========================
mutants, general draw       27 of 30 (90%)           27 of 30 (90%)
mutants, control draw       18 of 20 (90%)           19 of 20 (95%)
coverage                    99.6% lines, 98.6%       99.6% lines, 98.8%
                            branches                 branches
bench simulation time       29.3 s                   29.3 s
``fe_reset`` case           8 windows, 0.81 ms       10 windows, 1.05 ms
=========================== ======================== ========================

The coverage before is the last recorded figure, not measured again here. The case's note
line was reworded after the final check, which changed only comments, and a bench-only
run then passed again. ``make model`` and ``make known-miss`` pass.
