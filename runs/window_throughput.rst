Window throughput on the worst legal load
=========================================

The goal ``window_cycles * min(LANES, 16) / 16 <= 2,300`` was read from the workload run, whose
users are at SF 16 to 64, and gave 2,238 cycles at 16 lanes. That load is not the worst one the
interface allows. The case ``workload_peak`` (db90766) begins with the locked workload case,
clears ``WINDOW_CYCLES_MAX`` and then runs every user at SF 16 with all 64 fingers enabled, 17
fingers on phase 0 and 15 on phase 1 on each antenna (25 and 7 at 24 lanes), no finger delay on
a 16-chip boundary, so that every finger touches nine symbols a window, and every estimate in
time. It prints the figures, and its run is the sign-off's power run, so that the goal reads its
span. The power window ends at the workload case's last chip (``to_ns = 372752``), so that the
power figure stays the workload's.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - build
     - ``window_cycles``
     - scaled span
     - seeds
   * - 16 lanes, RTL 1.1 and RTL 1.2
     - 2,355
     - 2,355
     - 1 to 8
   * - 24 lanes (``LANES`` = 24 in a scratch copy), RTL 1.1 and RTL 1.2
     - 2,883
     - 2,883
     - 1 to 8

The span does not move with the seed, because the channel of the case is fixed; other channels
were not tried. The goal is missed at both lane counts, and the 24-lane build is the slower one.
The symbol unit takes one term and one segment a cycle, and a full pass of this load sends nine
segments a lane: 144 at 16 lanes and 216 at 24, against a pass of 128 chips. At 24 lanes the
25/7 split needs as many passes as at 16, each with half as many segments again. Meeting the
goal needs a symbol unit that takes more than one segment a cycle, which no change here makes,
so the goal stands as a miss in ``tb/pending`` and in the plan, section Overhead per pass.
