Estimates across the frame end
==============================

The symbol unit compares an estimate's symbol number with ``m_low(u)`` modulo ``Nsym``,
and takes a number at or above ``Nsym`` without the wrap (the Voltri-PIC interface, section
Rake estimates). The reference model wrapped every number. No case came near the end of a
frame, which is 38,400 chips and more than 12 s of simulation even with the block idle, so
the two had never been compared there.

The case
--------

The estimates case now goes on after window 8. It stops the block, and the bench sends the
rest of the frame as zero samples on a front-end clock of 1 ns (a ``SKIP`` line of the
stimulus, allowed only while the block is stopped). Run is then set in window 296, so the
block restarts with ``wf0`` = 298 and runs windows 298, 299, 0 and 1 with users at SF 16,
32, 64 and 128. The sign-off's bench check allows twelve runs at most, so the frame end joins
the estimates run instead of a run of its own. The run takes about three times as long as
before, 4.3 s in the sign-off's bench check on a loaded machine, where the twelve runs took
30 s together.

Besides the estimates sent on time, these words are offered (user 0 at SF 16, ``Nsym`` =
2,400, and user 3 at SF 128, ``Nsym`` = 300):

=== ============== ============================= ============ ========================================
SF  symbol field   offered                       ``m_low``    outcome
=== ============== ============================= ============ ========================================
128 0              before frame chip 0           297          stored
128 301            before frame chip 0           297          stored as symbol 1, used by window 1
16  0              before frame chip 0           2380         held over frame chip 0, stored at 2388
16  1 to 3         before window 299             2388         stored
16  4 to 7         before window 299             2388         held until window 299 ends, then stored
16  2409           before window 299             2396         stored as symbol 9, used by window 1
16  2398, 2399     after window 299 started      2396         stored, ``LATE_EST``
128 299            after window 299 started      299          stored, ``LATE_EST``
16  2397           after window 0                4            stale
128 298            after window 0                0            stale
16  2420, 4095     after window 0                4            stale
128 600, 4095      after window 0                0            stale
=== ============== ============================= ============ ========================================

The normal estimates of symbols 9 (SF 16) and 1 (SF 128) of the next frame are left out, so
window 1's soft symbols and residual show whether the words sent as 2409 and 301 were used.
The counters are read after each window.

What it found
-------------

The RTL follows the interface, and the model did not. The model kept 2409 and 301 under
numbers that no window asks for, so it expected symbols 9 and 1 to be missing. It also took
2420 as 16 symbols ahead of ``m_low`` = 4, where the interface drops it as stale, and held
it as too early, so that every later estimate waited behind it. The old model's generator
refuses such a case, because register reads then wait behind an estimate. Generated with
that refusal turned off, the case failed on the RTL::

  ERROR 955099.069 ns chip 38900: read of 09 (stimulus line 329) gave 00000006, expected 00000002 under ffffffff
  ERROR 968587.789 ns chip 38952: residual word 2561 is 4ff80007fd, expected 4ff00007fd
  ERROR 968735.349 ns chip 38952: soft symbol 155 is 0012ffd3, expected 0013ffd3
  BENCH FAIL 265 errors

We changed the model's intake. A number at or above ``Nsym`` is compared without the wrap,
and when it is stored it stands for the symbol that far from ``m_low``, which is
``m - Nsym`` of the next frame. The RTL is unchanged. With the fixed model::

  BENCH checked 2816 of 3072 residual words in 11 windows, 165 of 180 soft symbols, 31 register reads
  BENCH PASS

The interface says that such a word is stored, but not for which symbol. The RTL stores it
in the slot that far from ``m_low``, and the model now does the same.

The frame end reaches six RTL branches that no run reached before: the frame wrap of the
code generators and of the sample writer, the window and chip wrap in the sequencer's frame
arithmetic, the symbol unit's window-end target after window 299 and the output scan's
symbol wrap. Coverage rose from 99.4% to 99.6% of lines and from 97.7% to 98.6% of
branches.

Not run: a restart whose ``wf0`` wraps (``W`` = 298 or 299). It needs a second frame end in
the run, about 2 s more.

Code numbers written while running
----------------------------------

A write to ``USER_CODE``, or to sf_code or ``k`` in ``USER_CFG``, while ``CTRL.run`` is 1 is
acknowledged and ignored, and the other fields of ``USER_CFG`` are written (the Voltri-PIC
interface, section Where requests meet). The model raised an error on such a write, and now
follows that rule. The registers case makes two such pairs of writes and reads each register
back. The first pair comes after run is set and before the restart samples ``W``, when the
generators load the code numbers, so a write that was taken would reach every window. The
second pair comes between windows 4 and 5 and also changes a user's weights. The bench
checks every write's acknowledgement (``reg_rdata`` of 0, within its time-out) and every
window's residual and soft symbols.

To see the checks fail, we built the bench on copies of the RTL in which the sequencer took
these writes while running, and ran the registers case with and without the read-backs:

===================================== ================================= ================================
RTL                                   registers case                    same case, read-backs removed
===================================== ================================= ================================
as it is                              BENCH PASS                        BENCH PASS
takes ``USER_CODE`` while running     BENCH FAIL 1611 errors            BENCH FAIL 1609 errors
takes sf_code and ``k`` while running BENCH FAIL 1601 errors            BENCH FAIL 1599 errors
===================================== ================================= ================================

The first errors were ``read of 11 (stimulus line 22) gave 00ea38ae, expected 00e9fb6d``
and ``residual word 0 is 8fffc40603, expected 8ff7dbfa02``. A code number taken between
windows would change no output until the next restart or frame start, because the
generators load it only there, so for the second pair only the read-back can show it.

Checks
------

The model's self-test has two new items, the intake across the frame end and the code
writes while running, worked by hand. On the old model the first fails and the second stops
on the model's error.

=================================== =============================================
Run                                 Result
=================================== =============================================
``make model``                      8 passed, 0 differences in the generated cases
``make bench``                      PASS, all twelve runs, 12 runs (at most 12)
``make coverage``                   PASS, 99.6% of lines, 98.6% of branches
``make known-miss``                 stage2_source still failing, as listed
``make mutants`` (4 cores)          PASS, 27 of 30 and 18 of 20 in control logic
=================================== =============================================
