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
