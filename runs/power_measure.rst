Where the power of release 1.0 goes
===================================

Release 1.0 draws 117.6 mW on the workload run. Before changing the RTL for 1.1 we measured
where that goes, by unit and by register group, and how often each group of registers takes a
new value, so that clock gates go where the clock is spent on registers that hold.

Runs
----

The power figures come from the sign-off's power check on the release 1.0 layout, rebuilt by
``make gds`` at 99cf947 (whose RTL, constraints and flow are those of 8cd2485), with
``signoff run signoff/pic.toml --only power``. It repeats the release run's figure exactly:

.. code-block:: text

   PASS  power        4 of 4 items passed, 344 s
           note: activity comes from a run without cell delays, so glitch power is left out
   figures: power_mw=117.62

   clock_power_mw 32.98, sequential_power_mw 75.04, combinational_power_mw 8.99,
   macro_power_mw 0.60, leakage_power_mw 0.03 (report.json)

``make power-units`` (``scripts/power_by_unit.py``) sums the check's ``power/instances.tsv``
by unit. Registers, SRAMs and clock gates carry their unit's name. A gate or buffer without one
is given to the unit whose cells its output reaches, through other unnamed cells, and one that
reaches two units counts as between units. Clock-tree buffers are split by the gate whose branch
they drive. The script stops on an unknown header or an unparsed line of the table, on a DEF
without nets, and when over 2% of the power falls on cells that reach no unit. A table cut to a
bad line stopped it (``cannot parse``).

``make activity`` (``scripts/load_activity.py``) runs the bench's workload case on the RTL in
Verilator with counters bound into every clock gate and into the units. Each register group
counts the core cycles in which any of its bits changes, which is a lower bound on its loads
(a load of an equal value is not seen). Each gate counts its output pulses. Counting starts when
both resets are released. The run covers 46,951 core cycles, of which 25,352 lie between the
first window start and the last window end. The sign-off's power check uses the whole run, so
the whole-run column is the one that matters here. The script fails if the bench does not pass,
if a group or gate is missing, or if a line does not parse. A misspelt group name
(``--require u_symbol_unit.est_valeu``) and a broken file list both made it fail.

Power by unit
-------------

============================  ========  =======  ======
unit                          cells     mW       share
============================  ========  =======  ======
symbol unit                   49,730    40.71    34.6%
clock tree                    6,521     32.92    28.0%
16 lanes                      64,172    17.31    14.7%
regeneration                  14,151    14.13    12.0%
sequencer                     7,118     6.63     5.6%
code generators               7,279     4.63     3.9%
SRAMs and their input cells   827       0.77     0.7%
sample writer                 870       0.37     0.3%
18 clock gates                18        0.06     0.1%
between units, synchronizers  375       0.07     0.1%
reaching no unit              264       0.00     0.0%
control and reset trees       7,118     0.00     0.0%
total                                   117.62
============================  ========  =======  ======

Each lane draws 0.75 to 0.79 mW. The control trees (scan enable, resets) do not switch in
the functional workload. The SRAM row holds the ten macros and the buffers and delay cells
that drive only their inputs.

The clock tree splits by branch as follows:

============================== ======== =======
clock tree branch              buffers  mW
============================== ======== =======
behind the symbol unit's gate  2,411    16.23
ungated (clk and fe_clk)       1,332    8.56
behind the 16 lane gates       2,384    7.09
behind the code gate           394      1.04
============================== ======== =======

Power by register group
-----------------------

The flip-flops of each group, with the power of each cell. A flip-flop whose clock runs in
every cycle draws about 4.4 uW here, nearly all of it in its clock pin, whether or not it
loads. Behind the lane gates, which are open a third of the time, a flip-flop draws about
1.4 uW.

======================================  ======  =====  =======
register group                          cells   mW     uW/cell
======================================  ======  =====  =======
symbol unit, estimate store             2,176   9.56   4.39
symbol unit, stage-1 carry store        2,688   11.73  4.36
symbol unit, stage-2 carry store        2,688   11.79  4.39
symbol unit, scan flags                 256     1.15   4.49
symbol unit, other registers            1,147   5.62   4.90
lanes, contexts                         2,520   3.52   1.40
lanes, term queues                      1,184   1.63   1.38
lanes, segment registers                1,440   2.13   1.48
lanes, other registers                  2,496   5.09   2.04
code history                            1,040   3.07   2.95
code generators, other registers        365     0.57   1.56
sequencer, user and finger registers    528     2.62   4.97
sequencer, other registers              859     3.96   4.61
regeneration, registers                 2,242   12.22  5.45
sample writer, registers                125     0.36   2.89
======================================  ======  =====  =======

Load activity
-------------

How often each existing gate is open, as a share of core cycles:

========================  ========  ==============
gate                      run       between windows
                                    start and end
========================  ========  ==============
symbol unit               99.7%     100.0%
code generators           34.3%     62.0%
each lane (all 16 equal)  33.4%     61.8%
========================  ========  ==============

How often each register group takes a new value, as a share of core cycles:

========================================  =====  ========  ================
register group                            bits   run       one entry,
                                                           mean (max)
========================================  =====  ========  ================
symbol unit, est_value                    2,048  0.41%     0.003% (0.009%)
symbol unit, est_present                  128    0.54%
symbol unit, carry1                       2,560  4.36%     0.034% (0.085%)
symbol unit, carry1_valid                 128    0.60%
symbol unit, carry2                       2,560  4.40%     0.034% (0.085%)
symbol unit, carry2_valid                 128    0.93%
symbol unit, scan_pending, scan_present   256    0.57%
symbol unit, window control               194    0.22%
symbol unit, estimate intake              86     2.19%
symbol unit, output scan                  71     1.13%
symbol unit, term and segment pipelines   741    14-21%
sequencer, user registers                 400    0.03%
sequencer, finger_low                     32     0.14%
sequencer, group tables                   265    0.25%
sequencer, dispatch and window control    320    33%
code history                              1,024  31.3%
code generators                           321    2.4%
each lane, contexts                       158    0.73%
each lane, term queue                     116    3.7-8.5%
each lane, segment registers              94     0.6-1.8%
each lane, regeneration and despread      113    31%
regeneration, prefix and own sums         1,696  29%
regeneration, chip pipeline and residual  428    32-35%
regeneration, residual output             184    3.9%
========================================  =====  ========  ================

The load enables named in the RTL agree: ``estimate_write`` is high in 0.42% of cycles and
``carry_write`` in 9.0% (stage 1 and stage 2 together).

What to gate
------------

A gate pays where a group holds for most of the cycles in which its clock runs. The candidates,
with the saving that we expected of each from the two tables (power of the group times the share
of its clock cycles that the gate would remove, less the gate, plus the tree buffers behind it):

=======================================  =========  ===========  ============  ==========
group                                    flops      clock now    clock after   expected
=======================================  =========  ===========  ============  ==========
symbol unit, estimate store              2,176      99.7%        about 0.6%    9.5 mW
symbol unit, stage-1 carry store         2,688      99.7%        about 5%      11.1 mW
symbol unit, stage-2 carry and scan      2,944      99.7%        about 5%      12.3 mW
tree behind those three stores           (~1,000)                              about 5 mW
lanes, both contexts, one gate a lane    154 x 16   33%          about 1.5%    3.3 mW
lanes, segment registers                 94 x 16    33%          about 2.5%    2.0 mW
sequencer, register writes               433        100%         under 0.5%    2.6 mW
total                                                                          about 45 mW
=======================================  =========  ===========  ============  ==========

That would take the workload to about 73 mW against the 90 mW goal.

Each store is gated as a whole, not entry by entry. Synthesis builds each store array as one
memory, which takes one clock, and a gate per entry would have saved under 2 mW more (the carry
stores' gates are open about 5% of cycles, an entry's about 0.2%) for 128 gates and renamed
registers. Both lane contexts share one gate for the same reason. Every gate's enable is the
OR of the conditions under which the group's registers already load, so a register behind a
closed gate would have kept its value anyway.

We drew the line at about 1 mW of saving and some fifty flip-flops a gate. A gate for fewer than
about eight flip-flops costs more than it saves, since its own clock pin draws as much as one to
two flip-flops. Not gated, with the reason:

- The code history, the lanes' regeneration and despread registers, the sequencer's dispatch
  and the regeneration pipeline change in about 30% of cycles, as often as their clocks run.
- The regeneration pipeline and the registers at the SRAM read pins load in every cycle without
  an enable. Gating them would change what they hold between passes, so the design would no
  longer be equal to 1.0 at its registers.
- The lanes' term queues (1.6 mW, loaded in 4 to 8% of cycles), the sequencer's group tables
  (about 1.2 mW), the symbol unit's window control, intake and output scan (about 1.5 mW
  together) and the code generators (0.6 mW) would each save about 1 mW or less. They are the
  next candidates if the goal needs more.
