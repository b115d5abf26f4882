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
