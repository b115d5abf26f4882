RTL changes after the freeze
============================

Each change after the RTL freeze, with the report, review or failing test that called for it.

Window values at the window end
-------------------------------

Cause: two failing tests. A USER_CFG write that waits through a window (the interface, section
Where requests meet: a window always uses the values it found at its start) was executed three cycles
after the window end, while the symbol unit was still walking the users at the window end and
reading their live enables and spreading factors. A user disabled by such a write lost that
window's last soft symbols, and after CTRL.run was cleared a new spreading factor written in the
same window changed the symbol count and numbers of the window's own output. The registers case
now makes both writes (a user disabled and enabled again by waiting writes, new weights, and in
window 7 the block stopped and a user moved to SF 16). On the frozen RTL the case failed at
chip 1192 (a missing symbol of user 3); with only the enable fix it failed at chip 1321 (a
symbol at the new spreading factor).

Change: the symbol unit keeps each user's enable and spreading factor as the window end finds
them, one cycle after the window-end pulse and two cycles before the earliest waiting write,
and the window end's walk and output scan read those copies (24 flip-flops). This was checked
by reading the code and by the case, not by a proof. The bench passes with the change, and the
synthesized netlist is proved equal to the changed RTL.

RTL 1.2: four defects of RTL 1.1
-------------------------------

RTL 1.2 (fdad854) mends four defects that RTL 1.1 carried into every stepping and the
derivative. Each of the first three has a bench case that fails on RTL 1.1 and passes on RTL
1.2. The cases are new case folders that begin with a locked case unchanged and run in its
place, because all twelve runs are in use (db90766). The fourth cannot be seen in zero-delay
simulation and has a netlist check of its own (da984bb).

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - defect
     - case or check
     - on RTL 1.1
   * - soft symbol handed over in every cycle
     - ``backpressure_restart``
     - ``soft symbol 0054004f is not among the expected ones that remain`` (chip 2302)
   * - estimate decided at the new spreading factor
     - ``estimates_restart``
     - ``read of 09 ... gave 00000001, expected 00000000`` (``STALE_EST``)
   * - residual word read wrongly after ``fe_rst_n``
     - ``fe_reset_output``
     - assertion at ``pic_regen.sv:465`` fails
   * - stage assertion on ``fe_rst_n`` in stage 2
     - ``split_reset``
     - assertion at ``pic_symbol_unit.sv:984`` fails
   * - core reset during a ``FINGER_HI`` write
     - ``make finger-table-check``
     - 120 registers with a live reset behind ``A_ADDR`` and ``A_DIN``

The symbol unit's clock gate was enabled by the run bit, the pulses to the unit and the scan
states alone. With ``CTRL.run`` cleared it stopped while the unit still had work: a symbol on
offer after a restart (the register that clears ``sym_valid`` on the transfer then got no edge,
and the symbol went out in every cycle), an estimate word being decided (decided only once the
run bit came back, at the spreading factor written meanwhile), a pending event or window move,
and a stage change not yet taken in. The unit's ``busy`` output now covers all of these, and
none of them holds in idle time. The other gates (code generators, lanes, lane contexts and
segments, register port, estimate and carry stores) were read against every load of their
register groups and needed no change.

After an abandon by ``fe_rst_n``, ``passes_active`` fell in the flush cycle, while the chips of
the abandoned pass still read and wrote the banks. The output read, which the bank address mux
ranks below the pass, then took a held word of the window before from the pass's row.
``passes_active`` now covers the flush cycle. The same flush cleared ``stage2`` while the
symbol unit still held stage-2 terms and segments, and the unit's copy of the stage changed
under them. The flush now keeps the stage, and the next window start clears it, as after a
normal window end. The assertion stays as it was.

The finger table's address and write data came combinationally from registers with an
asynchronous reset, each by its own path, so an ``rst_n`` that met the end of a ``FINGER_HI``
write could leave the enables high while some address bits were already 0. They now come from
70 flip-flops without a reset, loaded one cycle ahead of each access (the port address, the
scan address plus one, or the loader's next finger), and the enables still follow
``port_state``. A reset that races the write can then only drop it or write part of the
addressed row. The check traces the fan-in of both pin groups in the synthesized netlist and
fails on any register whose reset is not tied. It reports the enables' fan-in without judging
it, since those are meant to fall with the reset.

On RTL 1.2 the twelve runs pass (``signoff run signoff/pic.toml --only bench``), coverage reads
99.63% of lines and 98.48% of branches and the mutants 90% in both draws (``--only
coverage,mutants -j 4``, 27 of 30 and 18 of 20). The survivors are those of RTL 1.1 at new
numbers: 13, 17, 21 (RTL 1.1's 20), 102 and 110. Synthesis gives 137,117 cells (+354) and
21,830 flip-flops (+70). The proof of ``STATUS.error`` on stepping C's patched copy, its
self-test and the survivors' proofs pass unchanged. Other SRAMs have the same structure as the
finger table before the mend (the code RAM and the residual banks on ``rst_n``, the antenna
buffers on ``fe_rst_n``), but the interface keeps none of their contents through that reset,
and each is written again before it is read. They were left as they are.
