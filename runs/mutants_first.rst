First mutation run
==================

The sign-off's mutation check was first run with ``signoff run signoff/pic.toml --only
mutants`` on the RTL of commit 10d93f6 and the working changes after it. It failed before drawing any mutant, because the design
as Yosys reads it did not pass the workload run. The sequencer wrote a user's four lane-mask
bits with a part select of variable base. Yosys reads that right, but writes it back as a
shift with a negative base, which Verilator simulates unshifted, so users 1 to 7 never
reached the lanes. A loop over the users with a constant base reads alike in both tools
(commit d2c1020), and every run then passed on Yosys's reading.

The next run drew 30 mutants over all modules and 20 in control logic::

  FAIL  mutants      1 of 2 items passed, 564 s
          fail all: 76.667 % (at least 85), 23 of 30 caught

The control draw passed. Of the seven survivors in the general draw, one inverted a bit of
the finger-table read path, and no run read a finger word. The registers case now reads
both halves of six finger words, and that mutant fails the run. The other six remain:

============================================== ==============================================
Survivor                                       Why no short run catches it
============================================== ==============================================
SYM_DROP counter, top bit stuck at 0           needs 32,768 dropped symbols
compensation product, bit 2 of a partial       changes the rounded result only when the
product stuck at 0                             low 16 bits sit within 4 of the boundary
hold synchronizer output never reset           its input is held at 0 through any reset of
                                               the minimum length, so it clears anyway
spare segment register loaded with no push     the loaded entry stays invalid
estimate-slot compare, one bit stuck           the slot it corrupts holds a symbol twelve
                                               back, which the intake's distance rule
                                               frees before the corrupting write is taken
lane context walked by the other slot's skip   needs a next context loaded while an
                                               inactive one waits behind an open request
============================================== ==============================================

That leaves 24 of 30 (80%) against 85%. The item stands in signoff/pending with these
figures. The four that we believe unobservable were not proved so by the tool, which gave
up on this design's size.

Second draw, after the stimulus was extended
--------------------------------------------

Five cases were extended (counters cleared and read back, ABANDONED cleared while not zero, one
more dropped estimate, a stage-2 segment on the compensation's rounding boundary, lane 8
queueing two segments and a saturating window). The same draw, run in sign-off runs 1 and 2 of
the first routed layout, then caught 27 of 30 (90%) and 17 of 20 in control logic (85%); the
check passes and its pending row is gone. Newly caught: the rounding bit (by streams), the
spare segment load (by split) and the estimate-slot compare (by estimates), so the two of these
that were believed unobservable were not. Survivors, each still without a test that catches it (the sign-off's notes name their lines):

=================================================== ==========================================
Mutant                                              Why no run catches it
=================================================== ==========================================
14, SYM_DROP counter top bit stuck at 0             needs 32,768 dropped symbols
17, hold synchronizer output never reset            differs only for about two cycles of
                                                    STATUS[1], which the model does not predict
20, lane 15's context-walk compare stuck at 1       believed unreachable from the walker's
                                                    order, not proved
101 (control), sequencer symbol_idle stuck at 1     not analysed
103 (control), front-end reset first stage at 1     not analysed
109 (control), sequencer candidate_first at 0       not analysed
=================================================== ==========================================
