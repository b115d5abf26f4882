First synthesis
===============

This is the first synthesis of the whole RTL at 16 lanes, run with ``make synth`` at the
slow corner (1.08 V, 125 C) against the functional constraints. Registers keep their RTL
names, the 16 lane clock gates stay as instantiated, and no scan flops are used yet. The
design is built flat, and the counts per unit are taken from the netlist's connections: a
gate belongs to the unit whose registers, SRAMs or outputs it feeds, and gates that feed
several units are counted apart. Most of those are the buffers of the residual broadcast
and of the code history, which reach every lane.

Cells and area
--------------

The design is far larger than planned. It has 137,745 standard cells, of which 14,922 are
buffers and 21,995 are flip-flops, and 2.16 mm2 of standard-cell area. The flip-flops
alone take 1.08 mm2, half of it. The planned size in the plan (Area and utilization) was
about 31,000 cells and 1.0 to 1.2 mm2.

================= =============== ======== ======= ========== ==========
Unit              Plan (cells)    Cells    Buffers Flip-flops Area (um2)
================= =============== ======== ======= ========== ==========
sample writer     600             216      2       125        6,980
code generators   3,000           6,064    627     1,405      112,129
16 lanes          16 x 1,400      59,457   5,202   8,184      893,028
one lane          1,400           3,716    325     512        55,800
symbol unit       5,000           46,415   4,357   8,657      763,261
regeneration sum  3,000           12,975   252     2,241      215,907
sequencer         3,500           6,234    398     1,377      109,643
between units                     6,331    4,076   0          58,541
top level                         53       8       6          1,051
all cells         about 31,000    137,745  14,922  21,995     2,160,538
with the SRAMs                    137,755                     2,911,960
================= =============== ======== ======= ========== ==========

The symbol unit holds 39% of the flip-flops in its estimate and carry stores (eight users
with 16 slots each). The lanes hold most of the rest, and each lane's tap multiplexer is
about a thousand AND-OR gates. Neither fits the plan's estimate, so the lane count and the
outline have to be set again from these figures, as the design review (DR-11) foresaw. At
53% utilization the die would need about 5.5 mm2 of core before scan, and scan flops add
about 0.3 mm2 of cell area more.

The locked limits plan 62,000 cells, and the sign-off's size check allows 1.5 times that,
buffers aside, which is 93,000. This netlist has 122,823 cells without buffers, so the size
check fails on it.

Timing
------

By the layout estimate of synthesis the 8.68 ns clock is met with 0.18 ns to spare. Timed
at ideal clocks with wires by fan-out and before any repair, the worst setup slack is
-1.27 ns and the total is -302 ns::

  Endpoint g_lane[5].u_lane.product_i[12]$_DFF_PP0_/D, slack -1.2669, from u_regen.residual[1]$_DFF_PP0_/CLK
  Endpoint u_sequencer.used_lanes[4]$_DFFE_PP0P_/D, slack -1.2304, from u_sequencer.scan_finger[1][4]$_DFF_PP0_/CLK

The worst paths by the layout estimate are these::

  Path from u_regen.residual[2]$_DFF_PP0_/Q to g_lane[12].u_lane.product_q[12]$_DFF_PP0_/D: ... slack 0.179
  Path from u_regen.residual[17]$_DFF_PP0_/Q to g_lane[0].u_lane.product_q[12]$_DFF_PP0_/D: ... slack 0.224
  Path from u_sequencer.window_state[2]$_DFFE_PP0P_/Q to est_ready: ... slack 0.668
  Path from res_ready to u_regen.fifo[2][10]$_DFFE_PP0P_/D: ... slack 0.762

So the despread product of each lane behind the residual broadcast and the sequencer's lane
selection are the paths to watch. The lane
product has a single register stage after the broadcast, which leaves little room once the
broadcast is wired across the die.

We first kept the units as modules, to count them exactly. That cost 0.64 ns by the layout
estimate, because every lane is then built once for all 16 places and the residual
broadcast from the regeneration sum crosses a module border. The flat build meets the
estimate, with 0.5% fewer cells.

Equivalence
-----------

``make equiv`` proved the netlist equal to the RTL in under a minute, with both clocks and
the pulse rule off. The reference has an unknown value, from a read of ``user_chan`` past
its last entry in ``rtl/pic_code_gen.sv`` (line 75), so the proof lets an unknown of the
RTL take any value. Fixing that read would make the proof stricter.

Constraints
-----------

Both modes' constraints were read on this netlist by the sign-off's early checks, with
ideal clocks. The sdc, constrained and exceptions checks passed, and every exception
matches a path. The project's sign-off configuration needs port budgets for the shift
mode and for the scan ports before these checks can pass there.

Not checked
-----------

Hold is not timed at synthesis. Seven nets exceed the slew limit, among them the core
reset and other nets of very high fan-out that layout buffers. Scan, placement and
everything after it have not been run.

Lane count
----------

The RTL of commit 7b08b7b was synthesized again with ``LANES`` set to 12 in a scratch
copy of the package, with the same script and constraints. It gave 115,221 cells, 19,364
flip-flops and 2.59 mm2 with the SRAMs, against 136,503 cells at 16 lanes. Twelve lanes
come nearer the planned 31,000 cells, but still 3.7 times over, and at 12 lanes the worst
finger split takes 24 passes, so the workload spans 3,264 cycles where the scaled goal
allows 3,066. We keep 16 lanes, and the planned size is corrected instead (the plan,
section Area and utilization).
