Voltri-PIC design review
========================

The architecture was reviewed before any design work by readers who had only
the requirements and the architecture. They worked concrete cases through it
and kept only faults that they could show. The specification was then read the
same way once more. Each finding below gives its failing case, the fix now in
the design, the bench run, assertion or sign-off check that covers it, and
whether that has been run. The bench runs are named by their ``+test``
argument, and the assertions are those in the RTL, which every bench run
checks.

Review of the architecture
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 23 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - run
   * - DR-1
     - A finger at delay 63 needs the code row 63 chips before the window at
       the first chip of every pass. A history that only shifts one way ends
       each pass 128 rows ahead of that and must be reloaded, which costs 63
       cycles a pass and takes twelve passes past 2,300 cycles at any lane
       count.
     - serious
     - The history shifts both ways and the passes alternate in chip order.
       The 63 look-back rows are loaded once a window.
     - ``delay63`` (fingers at delays 0 and 63 over several windows, against
       the model), ``workload`` (window cycles)
     - passes
   * - DR-2
     - The despread trails the regeneration by up to 15 chips, so a finger at
       delay 63 would need a code row 78 chips back from a history that is
       64 deep.
     - serious
     - The despread takes its residual from the regeneration pipeline, and
       each lane delays its own tapped code bits by the engines' lag, so one
       tap serves both.
     - ``delay63``, and the assertion in ``pic_lane`` that each chip's despread
       uses the code bits that regenerated it
     - passes
   * - DR-3
     - With 17 fingers on one stream at 16 lanes, the second regeneration
       pass reads chip k and writes chip k - 8 in the same parity bank while
       the despread reads a third address, so one single-port bank gets three
       accesses.
     - serious
     - Combined passes feed the despread from the write data and only write.
       Later regeneration passes read chip k and write it 7 cycles later, in
       the other bank. Despread-only passes only read.
     - ``split`` (17/15 and 31/1 splits), the SRAM wrappers' assertions that a
       port never reads and writes in one cycle and never gets a write select
       without its enable, and the assertion in ``pic_regen`` that the residual
       output never meets a pass
     - passes
   * - DR-4
     - A 17/15 split on both antennas needs four passes an antenna and stage,
       sixteen a window, and the plan had no schedule or overhead budget for
       them.
     - serious
     - The specification derives the pass schedule and the overhead per pass
       for the worst split at the configured lane count, and the workload
       contains that split.
     - ``workload`` (``FIGURE window_cycles`` 2,238 against the goal of 2,300)
     - passes
   * - DR-5
     - When every finger of an antenna has an even half-chip delay, the odd
       stream gets no pass, and its residual banks send samples from four
       windows earlier.
     - serious
     - Every stream gets a stage-2 pass, a copy of its samples when it has no
       finger.
     - ``streams`` (an empty stream, residual against the model)
     - passes
   * - DR-6
     - Two fingers of one user on one stream, at delays 10 and 13. Adding
       back each finger's own term alone drops the cross term between them,
       about a quarter of the wanted term at SF 16.
     - serious
     - Each user's regenerated signal on the stream is summed beside the
       total and added to the residual before the despread. A user's fingers
       on one stream always share a pass.
     - ``streams`` (two fingers of one user on one stream at delays 20 and 26),
       the model's add-back from the definition
     - passes
   * - DR-7
     - Code generators that write one row for each received chip overwrite
       the look-back rows of a window before that window, which starts 318
       chips later at the earliest, has run its passes.
     - serious
     - The sequencer paces the generators, which write the next window's rows
       in bursts once the rows they replace are no longer needed.
     - ``delay63`` (SF-128 and SF-16 users over several windows)
     - passes
   * - DR-8
     - The front end cannot stall. A window that waits for a late or missing
       rake estimate is overwritten at chip 128w + 512, or the sequencer
       hangs.
     - serious
     - Window w starts when the writer reaches chip 128w + 384. A missing
       estimate is regenerated as zero and counted, and a window that is
       still running at the next start makes that one late.
     - ``estimates`` (late, missing, early and stale estimates, counters and
       outputs against the model)
     - passes
   * - DR-9
     - A finger moves from delay 20 to 21 half chips while its SF-128 symbol
       crosses the window edge. It changes stream and lane, and the sums
       carried in the old lane are added to another finger.
     - serious
     - The carry store is kept outside the lanes, and a delay or enable
       change takes effect at a window boundary (see R2-2 for the indexing).
     - ``finger_move``
     - passes
   * - DR-10
     - A front-end reset clears the Gray pointer from chip 383 to 0 in one
       step, which the core can read as 511 and so as a finished window.
       After the release the first valid may be a phase-1 sample, which
       shifts every finger by half a chip.
     - serious
     - The front-end reset raises a hold flag in the core at once, which
       blocks the pointer until after the release. The core abandons the
       window in flight and restarts. The first valid after the release
       carries phase 0, a rule of the interface.
     - ``fe_reset``, ``resets`` (each reset alone and both, at the minimum
       length, at every offset within a chip), and ``resets`` with seed 7 and a
       drifting ``fe_clk``
     - passes
   * - DR-11
     - The tap multiplexers, the carry store and the code history alone come
       to about 0.95 mm2 against 0.78 mm2 planned for all cells, so the
       planned die would start near 62% utilization.
     - serious
     - The area is counted at synthesis and the outline is set from it for
       53%. ``LANES`` stays 16 for the throughput goal, and the planned size
       is corrected (the Voltri-PIC plan, section Area and utilization).
     - the synthesis by unit (the first synthesis record in runs/) and the
       utilization of the placed design (53.1%)
     - run, the sign-off's size check fails
   * - DR-12
     - A register beside a residual SRAM that drives its data input needs the
       SRAM clock about 0.59 ns early for the 0.91 ns input hold (0.61 ns in
       stepping B), which exceeds the 0.6 ns skew limit.
     - serious
     - SRAM clocks are advanced by at most 0.2 ns, and delay cells on about
       400 inputs cover the rest, counted against the 8% hold-buffer limit.
     - sign-off hold at the slow and fast corners, and the skew and hold-buffer
       scripts
     - run on the first routed layout: hold met at every corner (+0.055 ns
       worst), no SRAM clock ahead of the registers' mean, hold cells 1.13%
       of the cell area (the first routed layout record in runs/)

Review of the specification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 23 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - run
   * - R2-1
     - Stage 2 regenerates every symbol that runs past the window end from
       the rake's estimate, in every window. At a large spreading factor and
       a wide delay spread (SF 128, fingers at delays 0 and 63), part of a
       finger's signal is therefore never regenerated from a stage-1
       estimate.
     - serious
     - None, it stays a stated limit. Every spreading factor divides 128, so
       a symbol that touches window w ends by chip 128w + 190 (at delay 63),
       and its stage-1 estimate is complete after stage 1 of window w + 1.
       A stage 2 that waits for it trails by one window and starts when the
       writer reaches chip 128w + 512 and overwrites the window's samples,
       so it must work on the stored residual. The two windows in flight then
       need code rows 128w - 63 to 128w + 255, which is 191 + 128 = 319 rows
       against the 256 of the code RAM. The 63 rows that share addresses
       must be written before stage 2 and again after it, and the history
       loaded a second time (about 67 cycles). That adds 63 + 67 = 130
       cycles between the stages, or 74 if the 56-cycle stage turn hides
       part of it, where the workload leaves 2,300 - 2,238 = 62. The symbol
       stores would also need at least 20 slots a user at SF 16 instead of
       16 (8 x 4 x 57 = 1,824 more flip-flops). A larger code RAM is outside
       the ten SRAMs of the requirements.
     - ``stage2_source`` shows the case, and the known-miss script in tb/ holds
       it to its failure
     - fails as expected, listed as a miss
   * - R2-2
     - A carry store with one entry for each finger and stage cannot hold
       the open symbols of a finger. At SF 16 with fingers at delays 0 and
       63, four symbols of the user are still open at a window edge, and the
       finger at delay 0 has sums for all four.
     - serious
     - The carry store is kept by user and symbol, with 16 slots for each
       user and stage.
     - ``delay63``
     - passes
   * - R2-3
     - The hold flag from the front-end reset reached ``clk`` logic straight
       from an asynchronous assertion.
     - serious
     - The flag passes through a synchronizer before use, and the pointer
       has two more stages than the flag, so the hold is always seen first.
     - ``fe_reset`` and both ``resets`` runs, and the sign-off's crossings
       check
     - bench runs pass, and the crossings check passed on the placed layout
   * - R2-4
     - The first sample after a front-end reset could be dropped and the two
       phases swapped.
     - serious
     - The interface requires ``fe_valid`` to stay low for 8 ``fe_clk``
       cycles after the release, and the writer drops valids in that time.
     - ``fe_reset``
     - passes
   * - R2-5
     - A core reset alone lost the frame position, since the core can no
       longer tell which frame chip the pointer stands for.
     - serious
     - The front end keeps the frame window index, which the core samples by
       a qualified crossing. It then restarts the generators at window
       W + 2 by fast-forward.
     - ``core_reset`` (core resets in mid-traffic, the last after several
       pointer wraps)
     - passes

Review of the compact derivative
--------------------------------

The derivative of release 1.2 changes the outline, so its plan (the Voltri-PIC
plan, section Derivative: compact outline) was reviewed the same way. The
review read the requirements, the plan and the derivative's locked limits with
the main design's run records, and reported two serious and three minor
faults.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 23 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - run
   * - C-1
     - The 5.12 mm2 core keeps the same 0.85 mm2 of macros, halos and cut
       rows, so the placeable rows fall by 18%, from 5.19 to 4.27 mm2. The
       2.46 mm2 of cells entering placement fill 0.58 of them, 0.69 with the
       placer's one-site padding and 0.71 with the stepping-B rooms kept, over
       the main design's density setting of 0.65.
     - serious
     - No stepping-B rooms in the derivative. Its own placement density
       (0.80) from the placer's measured need, and a fence for the code
       history and the tap multiplexers. The congestion bar is a number: no
       overflow at global route, and at most the main design's 1,478 edges
       over the adjusted capacity.
     - the placement and global-route record in the run record Derivative
       floorplans (density, overflow, edges over the adjusted capacity,
       congestion map)
     - run: 928 edges at placement, 763 and 776 at the tree and routing
       stages' global routes, no overflow
   * - C-2
     - At 5,234,000 um2 or less the start utilization is at least 62.6%,
       against the 53% of the requirements, and the floorplan check held
       every layout to 52 to 54%.
     - serious
     - The derivative is a product of its own, whose outline (3:2, at most
       85% of the main design's die) is its own requirement in the plan. The
       main design keeps 53% and stays as released. The floorplan check reads
       each layout's own bounds.
     - the floorplan check of both designs in CI, each at its own bounds (the
       main design 52 to 54%, the derivative 62 to 64% and a die of at most
       5,234,000 um2, both 3:2 within 0.005), and the die-area goal of each in
       the sign-off
     - the outline checks pass on both placed layouts (53.09% and 1.5001;
       62.61%, 1.4999 and 5,229,990 um2)
   * - C-3
     - The die-area bound was 5,235,000 um2. 2803.20 x 1867.32 um on the grid
       is 5,234,471 um2, under it but over 85% of 6,157,987 um2 (85.003%).
     - minor
     - The bound is 5,234,000 um2 (84.996%). The die is 2800.80 x 1867.32 um,
       5,229,990 um2 (84.93%).
     - the sign-off's die-area goal (5,234,000 um2)
     - sign-off run C1: 5,229,990 um2, goal met
   * - C-4
     - The outline and the utilization stand in the main design's flow
       settings, which every stage reads, and the build folder follows the top
       module's name. A derivative made by editing them reruns the released
       layouts, and one built in the same folder overwrites the routed
       database that stepping B's ECO starts from.
     - minor
     - The derivative's settings stand in a file of their own, read over the
       main design's when a make variable names the layout, and it builds in
       a folder of its own.
     - the release run's comparison of release 1.1's routed DEFs of both
       steppings by their hashes (``da00f101...`` and ``7aa78ec4...``)
     - release run of 1.2: both byte-identical
   * - C-5
     - The main design's final utilization was given as 55%, but
       (2.656 + 0.751) / 6.043 mm2 is 56.4%.
     - minor
     - The plan gives 56%.
     - none needed
     - none

Review of stepping C
--------------------

Release 1.3 adds spare cells to stepping B and a change of the register map
in metal only, stepping C, so their plan (the Voltri-PIC plan, sections Spare
cells and Stepping C) was reviewed the same way. The review read the
requirements, the whole plan, the register map and the sequencer's RTL, the
locked bench, stepping B's ECO script and own checks, and the integration
notes, and reported five serious and four minor faults.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 23 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - run
   * - M-1
     - The locked bench expects ``ID`` to read {0x5049, 0x01, ``LANES``} in
       the first cycle after each reset and at the end of every run. The
       patched RTL reads 0x5049_0210, so all twelve runs fail, on the RTL and
       on stepping C's netlist.
     - serious
     - The bench's change is a patch that make applies to a copy of the
       bench. It sets the expected ``ID`` per stepping and adds the new case.
     - the whole bench and the new case on stepping C's patched RTL and on
       its final netlist
     - run record Stepping C
   * - M-2
     - A tick comes while a window runs, and ``LATE_WINDOW`` counts it. The
       port is not free during a window, so the register block's clock gate,
       which the write strobe opens, gives no edge, and a flip-flop on that
       clock never sets ``STATUS[3]``. ``ABANDONED`` misses its event the same
       way.
     - serious
     - The new flip-flop takes the ungated ``clk`` of the sequencer's status
       counters.
     - the new bench case (each event alone, during a window) on the RTL and
       the netlist, and the sign-off's equivalence of stepping C with the
       patched RTL's netlist
     - run record Stepping C
   * - M-3
     - The 175 um grid gives 164 clusters and 328 spare scan flip-flops.
       The ECO check's frozen rule reports each new flip-flop and the scan
       check each scan flip-flop on no chain, so stepping B's own checks
       fail, and stepping C's fail on the spares it leaves unused.
     - serious
     - Spares carry the name prefix ``spare_``, and both checks count a
       flip-flop with that prefix and a tied clock as a spare. On stepping
       C the ECO check also holds every spare of stepping B but the new
       register to its tied clock.
     - stepping B's and stepping C's own checks, each seen to fail once on a
       spare with an untied clock (stepping C's ECO check only since
       4c11810: before it, its self-test's clocked spare passed)
     - run records Spare cells in stepping B, Stepping C and Release 1.3
   * - M-4
     - A stitch into the nearest hop can put the new flip-flop into chain 7,
       which holds the ``fe_clk`` flip-flops (the sample writer and the
       front-end reset synchronizers) and shifts on ``fe_clk``. At the fast
       corner that tree arrives at about 0.3 ns and the ``clk`` tree at 0.9
       to 1.1 ns, so a ``clk`` flip-flop on chain 7 misses shift-mode hold by
       about 0.5 ns, and the scan check rejects it.
     - serious
     - The new flip-flop joins one of the ``clk`` chains 0 to 6, at a hop
       whose flip-flops share its leaf or a neighbouring one, and that hop's
       shift-mode hold is read.
     - the scan flush through the grown chain, and the sign-off's hold in
       shift mode
     - run record Stepping C
   * - M-5
     - The tree's leaves take up to 8 sinks, the kit's fanout limit, so a
       ninth sink on a full leaf fails the electrical check, and a metal-only
       change can add no buffer. Stepping B's skew is 0.575 ns against
       0.6 ns, a margin of 25 ps and not the 40 ps that the plan gave, and up
       to 175 um of new wire (about 44 fF) can delay a leaf's sinks by more
       than that.
     - serious
     - A leaf with at most seven sinks and no late sink. The plan gives the
       25 ps margin and the delay that the new load adds (about 0.1 ns on a
       two-drive leaf), and stepping C's own clock check holds the skew to
       0.6 ns and the insertion to 3.0 ns.
     - the sign-off's fanout check and stepping C's own clock check
     - run record Stepping C
   * - M-6
     - The release comparison held stepping B's routed DEF to release 1.1's
       hash, which the spares change.
     - minor
     - It holds stepping A's routed DEF to release 1.1's hash and the
       derivative's to release 1.2's, and records stepping B's and stepping
       C's with hashes of their own.
     - the release run's comparison of the routed DEFs
     - release run of 1.3: stepping A's and the derivative's routed DEFs
       held to their releases' hashes, stepping B's (610d9868...) and
       stepping C's (33db96ce...) printed, equal to runs 1.3-B1 and 1.3-C1
       (run record Release 1.3)
   * - M-7
     - A spare cluster far from the register block was taken to put the
       register port's output budget at risk, but ``reg_rdata`` leaves from a
       register. The path at risk is the internal one from the new flip-flop
       through the read multiplexer to the read-data register.
     - minor
     - The plan names that path among its risks.
     - the sign-off's setup and hold at both corners on stepping C, and the
       timing of the changed paths before and after the ECO
     - run record Stepping C
   * - M-8
     - Tie cells beside every spare put the spares nearer 2% of the cell area
       than 1%.
     - minor
     - The plan gives 1 to 2% and derives the cluster from it. A tie cell for
       each input pin would take 2.6% even for one gate of each kind, so
       each spare has one tie cell that drives all its inputs. As built a
       cluster takes 323 um2, and the 164 clusters 1.95% of the cell area.
     - the spare check's count by type and cluster and the spares' share of
       the cell area on stepping B's layout
     - run record Spare cells in stepping B
   * - M-9
     - A ``RES_DROP`` event that meets its clear, where the clear wins, left
       ``STATUS[3]`` undefined.
     - minor
     - The bit follows the events, whatever a counter does with them (the
       Voltri-PIC interface, section Stepping C).
     - the new bench case (a ``RES_DROP`` event in the cycle of its clear) on
       the RTL and the netlist, and the proof of ``STATUS.error`` at every
       alignment of an event with a clear on the patched RTL
     - run records Stepping C and STATUS.error proof
