First whole sign-off runs
=========================

Both runs are ``make signoff`` in a clean checkout: the layout is built from synthesis to the
GDS, the project's own checks run on it (all passed, see the first routed layout record), and
then ``signoff run signoff/pic.toml`` runs every check in both modes, ``func`` and ``shift``.
The layout of both runs is the same: that of the frozen RTL, built from commit 0a49b72. The
kit's extra DRC rules and its density rules were not run (``extra_rules = false``, as at a
release of a block over 10,000 cells; density needs metal fill, which the flow does not add).

Run 1, commit 0a49b72
---------------------

45.7 minutes on 15 cores. The verdict lines, failures cut to one line::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        16 of 16 items passed, 20 s
  OPEN  size         1 of 2 items passed, 31 s
          fail cells: 1.2132e+05 cells (at most 93000), buffers and ties aside; 62000 planned [open: 136,503 cells (121,597 without buffers) against a check at 93,000: the estimate and carry stores (...
  PASS  coverage     7 of 7 items passed, 32 s
  PASS  placement    3 of 3 items passed, 52 s
  FAIL  structure    5 of 6 items passed, 114 s
          fail unread_input: 33 unread inputs not listed under [[allow]] what = "unread_input": est_data[16], est_data[17], est_data[18], est_data[19], est_data[20] and 28 more
  PASS  grid         7 of 7 items passed, 168 s
  PASS  antenna      1 of 1 items passed, 207 s
  PASS  crossings    6 of 6 items passed, 283 s
  ERROR power        0 of 1 items passed, 355 s
          error run: power.workload is plusargs, or one of the bench's runs: test=workload, test=delay63, test=split, test=streams, test=estimates, test=finger_move, test=fe_reset, test=core_reset, t...
  ERROR ir           0 of 1 items passed, 355 s
          error run: power.workload is plusargs, or one of the bench's runs: test=workload, test=delay63, test=split, test=streams, test=estimates, test=finger_move, test=fe_reset, test=core_reset, t...
  PASS  equiv        6 of 6 items passed, 364 s
  PASS  gatesim      24 of 24 items passed, 560 s
  PASS  parasitics   3 of 3 items passed, 620 s
  PASS  electrical   19 of 19 items passed, 621 s
  PASS  slack        39 of 39 items passed, 628 s
  PASS  corners      12 of 12 items passed, 628 s
  PASS  macros       19 of 19 items passed, 629 s
  PASS  mutants      2 of 2 items passed, 691 s
  PASS  exceptions   3 of 3 items passed, 932 s
  PASS  constrained  19 of 19 items passed, 932 s
  PASS  clocks       16 of 16 items passed, 934 s
  PASS  sdc          23 of 23 items passed, 938 s
  PASS  routing      6 of 6 items passed, 1398 s
  PASS  lvs          13 of 13 items passed, 1561 s
  PASS  drc          3 of 3 items passed, 1727 s
  FAIL  rtl          4 of 6 items passed, 2159 s
          fail registers: 138 of 21874 registers' next states differ from the RTL: u_regen.pipe_valid[2], u_regen.pipe_valid[3], u_regen.pipe_valid[4], u_regen.pipe_valid[5], u_regen.pipe_valid[6] an...
          fail macros: 56 of 1728 macro inputs differ from the RTL: u_sample_writer.g_buffer[3].u_buffer.u_macro/B_MEN, u_sample_writer.g_buffer[3].u_buffer.u_macro/B_REN, u_sample_writer.g_buffer[2]...
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for pic: run once with --record, and commit it
  SIGNOFF FAIL pic (not signed off): 24 passed; failed: rtl, structure, power, ir, record; open: size; not applicable: frozen, rebuilt, levels, faults

Five checks failed or could not run, each on the configuration, not on the layout. All were
mended in commit 098a0ef:

- ``structure``: 33 unread inputs are the bits that the interface's estimate word ignores
  (60 and 47 to 16). They are listed under ``[[allow]]``.
- ``rtl``: 138 registers and the 56 SRAM inputs that they feed could not be paired with the
  RTL: synthesis names the elements of some unpacked arrays in reverse order and shares the
  next-state logic of the regeneration pipeline's valid bits with the sequencer's equal ones.
  The equivalence checker proves the synthesized netlist equal to the RTL (``make equiv``, in
  CI), and ``equiv`` proved the final netlist equal to the synthesized one, so the registers
  are listed under ``[[retimed]]``, and what they feed rests on the random runs.
- ``power`` and ``ir``: the workload was named ``workload`` where the sign-off wants the run's
  plusarg, ``test=workload``.
- ``record``: runs/signoff.csv did not exist yet. Run 2 wrote it with ``--record``.

Run 2, commit 098a0ef
---------------------

47.2 minutes on 15 cores; up to 34 GB of the machine's memory were in use during run 1. The verdict lines::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        16 of 16 items passed, 18 s
  OPEN  size         1 of 2 items passed, 30 s
  PASS  placement    3 of 3 items passed, 60 s
  PASS  structure    7 of 7 items passed, 99 s
  PASS  grid         7 of 7 items passed, 140 s
  PASS  antenna      1 of 1 items passed, 174 s
  PASS  crossings    6 of 6 items passed, 312 s
  PASS  coverage     7 of 7 items passed, 342 s
  PASS  equiv        6 of 6 items passed, 360 s
  PASS  macros       19 of 19 items passed, 412 s
  PASS  parasitics   3 of 3 items passed, 527 s
  PASS  electrical   19 of 19 items passed, 527 s
  PASS  gatesim      24 of 24 items passed, 556 s
  PASS  corners      12 of 12 items passed, 557 s
  PASS  slack        39 of 39 items passed, 557 s
  PASS  mutants      2 of 2 items passed, 577 s
  PASS  power        4 of 4 items passed, 859 s
  PASS  exceptions   3 of 3 items passed, 969 s
  PASS  clocks       16 of 16 items passed, 971 s
  PASS  constrained  19 of 19 items passed, 972 s
  PASS  sdc          23 of 23 items passed, 980 s
  PASS  ir           2 of 2 items passed, 1396 s
  PASS  routing      6 of 6 items passed, 1490 s
  PASS  lvs          13 of 13 items passed, 1672 s
  PASS  drc          3 of 3 items passed, 1823 s
  PASS  rtl          7 of 7 items passed, 2339 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN pic (not signed off): 28 passed; open: size; not applicable: frozen, rebuilt, levels, faults, record

The one open item is the size check, listed in signoff/pending: 121,319 logic cells against
93,000. Figures of the run:

================================ ==========================================================
Figure                           Value
================================ ==========================================================
die, core                        3039.36 x 2026.08 um (6.158 mm2), core 3016.32 x 2003.40 um
cells placed, cell area          159,480 (fill and diodes in), 2.634 mm2, 56.0% of the core
wire                             10.57 m, 1,241,536 vias, Metal1 to Metal5
setup slack, worst               +0.119 ns (func, slow); shift +1.99 ns
hold slack, worst                +0.055 ns (fast, both modes)
clock latency, skew at ports     2.48 ns mean clk arrival (slow); port skew 0.094 ns
power, workload run              121.7 mW (internal 94.2, switching 27.5, clock 36.3,
                                 macros 0.6, leakage 0.03) over 407.8 us at 115.2 MHz
static drop                      0.08% VDD (0.95 mV), 0.09% VSS (1.05 mV), fed at 504 and 462
                                 points of the assumed chip grid
coverage                         99.4% lines, 97.7% branches
mutants                          27 of 30, 17 of 20 in control logic
rtl                              proved but for 119 of 67,236 compare points (segment
                                 product bits), which rest on 20,000 random cycles
================================ ==========================================================

The drop is small because the feed points lie at every crossing of the block's TopMetal1
straps with an assumed chip TopMetal2 grid of 180 um pitch; the integration notes, section
Power, state that grid. A chip grid with fewer crossings would give more drop.

Run 3, commit 6695229
---------------------

The layout of the RTL change after the freeze (66af7dd), with the test controls' nets repaired
(6695229). 68 minutes on 15 cores, with a CI run beside it. The verdict lines, failures cut to
one line::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        16 of 16 items passed, 26 s
  OPEN  size         1 of 2 items passed, 40 s
          fail cells: 1.2171e+05 cells (at most 93000), buffers and ties aside; 62000 planned [open: 136,114 cells (121,319 without buffers and ties) against a check at 93,000: the estimate and carry...
  PASS  placement    3 of 3 items passed, 86 s
  PASS  coverage     7 of 7 items passed, 95 s
  PASS  structure    7 of 7 items passed, 149 s
  PASS  grid         7 of 7 items passed, 220 s
  PASS  antenna      1 of 1 items passed, 228 s
  PASS  crossings    6 of 6 items passed, 414 s
  PASS  equiv        6 of 6 items passed, 472 s
  PASS  macros       19 of 19 items passed, 519 s
  PASS  mutants      2 of 2 items passed, 697 s
  PASS  parasitics   3 of 3 items passed, 708 s
  FAIL  electrical   17 of 19 items passed, 709 s
          fail slew/func/slow_1p08V_125C: 7 pins over; worst u_sample_writer.stream_delayed[0]$_DFF_P_/RESET_B 1.585 ns (at most 1.5), u_sample_writer.stream_selected[1]$_DFF_P_/RESET_B 1.585 ns (at ...
          fail slew/shift/slow_1p08V_125C: 7 pins over; worst u_sample_writer.stream_delayed[0]$_DFF_P_/RESET_B 1.585 ns (at most 1.5), u_sample_writer.stream_selected[1]$_DFF_P_/RESET_B 1.585 ns (at...
  PASS  slack        39 of 39 items passed, 718 s
  PASS  corners      12 of 12 items passed, 719 s
  PASS  gatesim      24 of 24 items passed, 721 s
  PASS  power        4 of 4 items passed, 1079 s
  PASS  exceptions   3 of 3 items passed, 1205 s
  PASS  constrained  19 of 19 items passed, 1210 s
  PASS  clocks       16 of 16 items passed, 1211 s
  PASS  sdc          23 of 23 items passed, 1221 s
  PASS  ir           2 of 2 items passed, 1723 s
  PASS  routing      6 of 6 items passed, 1836 s
  PASS  lvs          13 of 13 items passed, 2111 s
  PASS  drc          3 of 3 items passed, 2225 s
  FAIL  rtl          5 of 6 items passed, 3162 s
          fail registers: 69 of 21539 registers' next states differ from the RTL: g_lane[5].u_lane.context_stage2[0], g_lane[5].u_lane.context_stage2[1], g_lane[5].u_lane.term_raised, g_lane[5].u_lan...
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL pic (not signed off): 26 passed; failed: rtl, electrical; open: size; not applicable: frozen, rebuilt, levels, faults, record

Both failures are listed in signoff/pending with their figures. ``electrical``: seven reset pins
of the sample writer at 1.585 ns against 1.5 ns at the slow corner, which the routing stage's own
extraction and report saw within the limit. ``rtl``: 69 registers that the comparison cannot
pair, among them the symbol unit's new ``advance_enable`` array; the equivalence checker proves
the synthesized netlist equal to the RTL and ``equiv`` proves the final netlist equal to the
synthesized one. Whether these are the same naming effect as the registers under
``[[retimed]]`` was not checked. Figures of the run:

================================ ==========================================================
Figure                           Value
================================ ==========================================================
cells                            136,563 synthesized (121,711 without buffers and ties),
                                 21,760 flip-flops; 158,313 placed, 2.616 mm2, 55.7% of the core
wire                             10.54 m, 1,234,629 vias
setup slack, worst               +0.156 ns (func, slow); shift +1.58 ns
hold slack, worst                +0.053 ns (fast)
power, workload run              120.4 mW (internal 92.8, switching 27.6, clock 35.2)
static drop                      0.08% (0.97 mV)
coverage                         99.4% lines, 97.7% branches
mutants                          27 of 30, 18 of 20 in control logic
================================ ==========================================================
