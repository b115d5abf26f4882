# Voltri-PIC

Voltri-PIC is the two-stage chip-level parallel interference canceller of a WCDMA NodeB
uplink receiver, in IHP SG13G2 at 115.2 MHz. It keeps the last 512 chips of two receive
antennas at two samples per chip and works through them in windows of 128 chips. In each
window it regenerates the strongest users' signal from the rake's first estimates,
subtracts it, despreads the residual with each user's own signal added back, and repeats
this once with the improved estimates. The cleaned residual goes back to the rake bank and
the second-stage soft symbols to the decoder. The block has 16 correlator lanes and ten
SRAMs, for up to eight users with four fingers per antenna each at spreading factors 16 to
128. It comes in two steppings: A, and B, which re-closes A's routed layout by an ECO for
60 ps of hold uncertainty and a 1.0 ns transition limit. Release 1.1 gates the clocks of the
register groups that hold most of the time, which halves the workload power of release 1.0
and changes nothing at the ports. Release 1.2 adds a compact derivative, `pic_compact`, for a
chip that places three copies: the same RTL and ports in a 15% smaller die, closed directly at
stepping B's limits. In release 1.3 stepping B carries spare cells and becomes the production
base, and stepping C, `pic_c`, adds an error bit to `STATUS` and reads `ID[15:8]` as 0x02, made in
metal and via layers alone on stepping B's spares.

![Routed layout](doc/images/routed.png)

The stepping-A layout of release 1.1 (antenna buffers west, residual banks east, finger
table and code RAM north), drawn by `make picture`. Stepping B's layout differs from it in
88 added and 20 resized cells and in 164 clusters of spare cells (3,936 cells with their tie
cells), and stepping C's differs from stepping B's only in the wiring of 55 nets on Metal1 to
Metal3. The placement by unit is in the plan, section Floorplan. The
derivative's layout is shown with its results below.

## Releases

| release | commit | what changed | workload power | setup, slow (A / B, compact) | hold, fast (A / B, compact) | run |
|---|---|---|---|---|---|---|
| 1.0 | 8cd2485 | first release | 117.6 mW | +0.278 / +0.681 ns | +0.049 / +0.036 ns | release run of 1.0, run record Release 1.0 |
| 1.1 | cc6eece | 36 clock gates, the flow's via resistance, control-tree sizing | 61.2 mW | +0.485 / +0.717 ns | +0.043 / +0.054 ns | release run of 1.1, run record Release 1.1 |
| 1.2 | 42877ef | the compact derivative `pic_compact`; both steppings of 1.1 rebuilt byte-identical | 61.2 mW, compact 61.0 mW | +0.485 / +0.717, +0.467 ns | +0.043 / +0.054, +0.050 ns | release run of 1.2, run record Release 1.2 |
| 1.3 | 94da1b1 | spare cells in stepping B; stepping C (`pic_c`), a metal-only change of two registers on five masks; stepping A and the derivative rebuilt byte-identical | B 61.25 mW, C 61.26 mW | +0.485 / +0.713, C +0.713, +0.467 ns | +0.043 / +0.054, C +0.054, +0.050 ns | release run of 1.3, run record Release 1.3 |

Release 1.0 rebuilds from its own commit: `git checkout 8cd2485 && make release` in a clean
checkout, and releases 1.1, 1.2 and 1.3 from cc6eece, 42877ef and 94da1b1 in the same way
(stepping B without spare cells is release 1.2's). Their run records (Release 1.2 and
those before it) stay as written. Release 1.0 kept its open items in `signoff/pending`, from
before the testbench was locked.

## Targets and results

### Release 1.3

Release 1.3 is commit 94da1b1. `make release` on a clean clone of it, with an empty build
folder and an empty HOME, rebuilt all four levels from the RTL in 274 minutes and gave

    SIGNOFF PASS pic: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pic_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pic_c: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pic_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

with every own check passing. Its comparison held stepping A's routed DEF to release 1.1's and
the derivative's to release 1.2's (SHA-256 da00f101... and b3be8b36...,
`runs/release_1_3_held_layouts.sha256`), and stepping B's and stepping C's routed DEFs came out
byte-identical to those of the sign-off runs 1.3-B1 and 1.3-C1 (SHA-256 610d9868... and
33db96ce...), so the figures of those runs hold for the released layouts (run record Release
1.3). CI (`bash .ci/run`, empty HOME) on a clean clone of 94da1b1 passed 23 of 23 steps in 14
minutes. The commits after it add stepping C's spare check to its own checks and change
documents and records only; stepping C's views, its spare check and the stricter antenna deck
ran on the released layout of stepping C outside the release run. "Own check" names the make
target that `make release` runs; runs/ has the records and runs/runs.csv the run table. The
tools each step uses are listed in tools/.

Stepping A's layout is release 1.1's, so its table gives release 1.1's figures, from its
release run and the sign-off run A1, which the release runs of 1.2 and 1.3 gave again. Release
1.2's release run (42877ef) took 143 minutes and its CI 15. Stepping B's table gives the
figures of its layout with spare cells, from run 1.3-B1 and its own checks, which the release
run gave again.

### Stepping A

| target | specification | measured | source | state |
|---|---|---|---|---|
| workload power | at most 90 mW (goal of release 1.1) | 61.2 mW (1.0: 117.6 mW); clock 17.3 mW (1.0: 33.0) | power, goals | met |
| window cycles at 16 lanes | at most 2,300 | 2,238 | bench, workload | met |
| window cycles | at most 3,840 | 2,238 | bench | met |
| bench, twelve runs | all pass | 12 of 12, and on the synthesized and final netlists from four starts each | bench, gatesim | met |
| line and branch coverage | 90% | 99.6% lines, 98.5% branches (four listed exclusions) | coverage | met |
| mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), control 90% (18 of 20) | mutants | met |
| cells | about 122,000 planned, check at twice that | 122,536 logic cells (136,753 from synthesis with buffers and ties) | size | met against the corrected plan |
| outline | 3:2 rectangle at 53% start, at most 6,158,000 um2 | 3039.36 x 2026.08 um, 6,157,987 um2, 53.1% start utilization | goals, own check `layout-check` | met, frozen |
| setup and hold, func and shift, three corners | no violation | setup +0.485 ns (func, slow), hold +0.043 ns (fast) | slack | met |
| max transition, capacitance, fanout | 1.5 ns and the Liberty limits | worst data slew 1.167 ns (slow, the ECO's reading before it), no pin over | electrical | met |
| clock insertion and skew, slow corner | 3.0 ns, 0.6 ns | 2.68 ns, 0.56 ns (derates in, no pessimism removal); fast 1.15 / 0.27 ns; clock slew 0.212 ns | own check `clock-check` | met |
| control trees | fanout 8, designed trees | scan_en 21,814 loads, 2.99 ns insertion in shift at slow, 0.958 ns worst slew; every reset tree within 0.545 ns | own checks `control-trees`, `layout-check` | met |
| hold buffers | under 8% of cell area | 0.45% | own check `hold-share` | met |
| routing on Metal1 to Metal5, antennas | clean | 0 violations, no open or short, 0 antenna violations | routing, antenna | met |
| DRC, LVS | clean | pass; the kit's extra rules left out, as the sign-off does at a release over 10,000 cells, and no density rules | drc, lvs | met, with the noted omissions |
| equivalence with the RTL | every register pairs and is proved | 21,749 of 21,869 next states proved, 120 of 67,257 compare points on 20,000 random cycles (arithmetic) | rtl, equiv | met |
| equivalence with release 1.0's RTL | nothing changes at a port or register | whole block equal at ports and SRAM pins; the three gated modules equal register by register, gates read as enables | `make equiv-release`, `make equiv-release-units` | met, with the stated assumptions |
| crossings | every crossing has its scheme | pass | crossings | met |
| static IR drop | 3% per rail | 0.059% (0.71 mV) on the worse rail, on an assumed 180 um chip grid | ir | met, on the assumed grid |
| scan chains | 8 chains, flushed in shift mode, gates open | 7 x 3,100 or 3,101 on clk, 59 on fe_clk, flushed | own check `scan-shift` | met |
| control outputs after reset | never unknown | known after both resets, rst_n alone, fe_rst_n alone | own check `gate-reset` | met |
| whole sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS pic: 30 passed | release runs of 1.1 to 1.3 | met, signed off |

### Stepping B

Stepping B's figures come from the whole sign-off run 1.3-B1 (`signoff run signoff/pic_b.toml -j 8`
on the layout of commit c2b510d, routed DEF SHA-256 610d9868..., without the release bars) and
its own checks (`make signoff-b`), unless the row names another run. Release 1.2's figures are
given beside them where the spares moved them (run record Spare cells in stepping B).

| target | specification | measured | source | state |
|---|---|---|---|---|
| workload power | at most 90 mW | 61.25 mW (1.2: 61.2 mW) | power, goals | met |
| max transition | 1.0 ns | 37 pins on 16 nets over before the ECO (worst 1.167 ns); after it none, worst data slew 0.917 ns at slow | ECO record; electrical | met |
| setup and hold at 60 ps hold uncertainty | no violation | setup +0.713 ns (func, slow; 1.2: +0.717), hold +0.054 ns (fast) | slack | met |
| setup kept at both corners | not below zero | func slow +0.490 ns, shift slow +3.507 ns, fast +2.652 / +6.626 ns (OpenSTA, kit Liberty) | own check `eco-check` | met |
| instances moved | at most 3% | 0.075% (119); 88 added and 20 resized by the fixes | own check `eco-check`; frozen | met |
| spare cells | a cluster about every 175 um, 1 to 2% of the cell area, inputs tied | 164 clusters on a 175 um grid, 3,936 spares and tie cells (two scan flip-flops, three AND-OR gates, one NAND, NOR, inverter, buffer, mux, OR-AND and XOR each, 12 tie cells), 52,966 um2, 1.95% | own check `spare-check` with its self-test | met |
| frozen logic, pins, outline, clock tree | unchanged but for the listed spares | 0 changes beyond the 328 spare flip-flops and their gates, which the configuration lists | frozen, own check `eco-check` | met |
| hold cells | under 8% of cell area | 0.45% | own check `eco-check` | met |
| clock insertion and skew | 3.0 ns, 0.6 ns | 2.696 / 0.574 ns slow, 1.151 / 0.265 ns fast, clock slew 0.212 ns against 1.0 ns | own check `eco-check` | met |
| scan chains and resets on the ECO netlist | as stepping A, spares off the chains | the same 8 chains traced and flushed, 328 spare flip-flops with tied clocks; control outputs known after both resets, rst_n alone, fe_rst_n alone | own checks `scan-shift`, `gate-reset` | met |
| equivalence | with RTL 1.1 and stepping A's synthesized netlist | rtl: as stepping A, the rest of the compare points on 20,000 random cycles; equiv: every register proved | rtl, equiv | met |
| static IR drop | 3% per rail | 0.059% (0.711 mV) on VDD, on the assumed grid | ir | met, on the assumed grid |
| whole sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS pic_b: 31 passed (run 1.3-B1, and the release run of 1.3 with the release bars) | sign-off, release run | met, signed off |

### Stepping C

Stepping C is a metal-only ECO on stepping B's routed layout: the patched RTL (`eco/pic_c_rtl.patch`)
is synthesized, its difference found and mapped onto 18 of stepping B's spares, and only the
55 changed nets are routed, on Metal1 to Metal3 (run record Stepping C). Its figures come from
the whole sign-off run 1.3-C1 (`signoff run signoff/pic_c.toml -j 8` on the layout of commit
bed9ce5, routed DEF SHA-256 33db96ce...) and its own checks, which the release run of 1.3 gave
again on the same DEF, unless the row names another run.

| target | specification | measured | source | state |
|---|---|---|---|---|
| function | `STATUS[3]` error and `ID[15:8]` = 0x02 (interface, section Stepping C) | the whole bench on the patched RTL, with `registers_c` in the `registers` run's place: 12 of 12; the new case fails on stepping B's RTL | `make bench-c`; bench, gatesim | met |
| coverage, mutants on the patched RTL | 90%; 26 of 30 and 14 of 20 | 99.75% lines, 98.63% branches; 27 of 30, control 18 of 20 | `make coverage-c`, `make mutants-c`; coverage, mutants | met |
| `STATUS.error` at every alignment and at saturation | each case of the interface's table, section Stepping C | 18 properties of the bit and the four counters proved by induction from any state of the patched sequencer and symbol unit; from reset, no `LATE_WINDOW` or `ABANDONED` event meets a register write (assuming the front end's pointer holds 16 cycles after each step); 18 planted faults each fail their property, one of them the sign-off's survivor 13 (at a7734d0, after the release) | own checks `status-proof-c`, `status-proof-self-test-c`; run record STATUS.error proof | met, on the patched RTL |
| masks | metal only; aim: Metal1 to Metal3 with Via1 and Via2 | the same cells in the same places, fill included; five layers changed (Metal1, Via1, Metal2, Via2, Metal3), Via3 to TopMetal1 unchanged | frozen (base layers, held layers), own check `eco-c-layers` | met |
| spares used | nearest free spares of each type | 1 scan flip-flop, 8 AND-OR, 2 NAND, 2 NOR, 1 inverter, 3 mux, 1 buffer, in clusters 122, 137 and 138; 1,950 left, each still tied with open outputs | run record Stepping C; own check `spare-check-c` with its self-test (run outside the release run) | met |
| new flip-flop | ungated clk leaf of at most 7 sinks, no late sink; core reset leaf; a clk chain 0 to 6 | leaf clknet_leaf_45_clk, 5 sinks before, at 2.518 ns with the new sink against the latest sink's 2.697 ns; reset leaf with 6 loads; chain 1, from 3,100 to 3,101 flops, hop hold +0.201 / +0.223 ns (shift, fast) | run record Stepping C | met |
| setup and hold at 60 ps hold uncertainty | no violation | setup +0.713 ns (func, slow), +2.782 ns (func, fast), +3.569 ns (shift, slow); hold +0.054 ns (fast); changed paths: `reg_rdata[3]` +2.172 to +1.486 ns setup, the new register +2.241 ns, hold above +0.30 ns | slack | met |
| max transition, capacitance, fanout | 1.0 ns and the Liberty limits | no pin over; worst data slew 0.952 ns at slow; the new loads kept each net under 8 | electrical | met |
| clock insertion and skew | 3.0 ns, 0.6 ns | 2.696 / 0.574 ns slow, 1.151 / 0.265 ns fast | own check `clock-check-c` | met |
| instances moved, hold cells | at most 3%, under 8% | 0 moved, 0 added; hold cells 0.45%; of stepping B's 328 tied spare flip-flops only the new register clocked | own check `eco-check-c` with its self-test; frozen | met |
| scan chains and resets | flushed through the grown chain; `STATUS[3]` known after reset | 8 chains flushed, chain 1 at 3,101; control outputs and the reads of ID, CTRL and STATUS known after both resets, rst_n alone, fe_rst_n alone (patched reset bench) | own checks `scan-shift-c`, `gate-reset-c` | met |
| equivalence | with the patched RTL's netlist and the patched RTL | equiv: all 21,762 registers, 108 outputs and 1,728 macro inputs proved against the patched RTL's netlist; rtl: 21,748 of 21,870 next states proved, 122 of 67,260 compare points on 20,000 random cycles | equiv, rtl; `make equiv-eco-c` | met |
| workload power | at most 65 mW | 61.26 mW | power, goals | met |
| hand-off views | built and checked like stepping B's | 272 port bits, 16 damaged copies fail; models within 1.9 ps optimistic of flat timing in both modes at every corner | `make views-c`, `make views-compare-c` (outside the release run) | met |
| antenna, stricter deck | no marker | 31 rule categories, no marker, on stepping C's GDS | the closing notes' stricter copy of the kit's deck, outside the repository | met |
| whole sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS pic_c: 31 passed (release run of 1.3); run 1.3-C1 with `--record` wrote the level's first rows | sign-off, release run | met, signed off |

### Compact derivative

![Routed layout of the derivative](doc/images/routed_compact.png)

The derivative's layout, drawn by `make picture LAYOUT=pic_compact`: the same ten SRAMs and pin
edges in a 2800.80 x 1867.32 um die, with the residual banks on the south end of the east edge
and the code history fenced under the code RAM (the plan, section Derivative: compact outline).
Its figures come from the sign-off run C1 (with `--record`) and the own checks on the layout of
d75225c, which the release run rebuilt byte-identical, unless the row names another run.

| target | specification | measured | source | state |
|---|---|---|---|---|
| die area | 3:2, at most 5,234,000 um2 (85% of the main design's die) | 2800.80 x 1867.32 um, 5,229,990 um2 (84.93%), 62.6% start utilization | goals, own check `layout-check` | met |
| workload power | at most 65 mW | 61.03 mW (release 1.1: 61.24 mW) | power, goals | met |
| window cycles at 16 lanes | at most 2,300 (3,840) | 2,238 | bench, workload | met |
| routing congestion | no overflow, at most 1,478 gcell edges over the adjusted capacity | 933 at placement, 921 at the tree stage, 813 at routing; no overflow | run record Derivative floorplans | met |
| setup and hold, func and shift, three corners, 60 ps hold uncertainty | no violation | setup +0.467 ns (func, slow), hold +0.050 ns (fast) | slack | met |
| max transition, capacitance, fanout | 1.0 ns and the Liberty limits | no pin over | electrical | met |
| clock insertion and skew, slow corner | 3.0 ns, 0.54 ns (own aim under the 0.6 ns limit) | 2.565 ns, 0.506 ns; fast 1.162 / 0.275 ns; clock slew 0.235 ns | own check `clock-check` | met |
| symbol unit's registers at two depths | removed in the derivative's tree | its own registers' mean arrival 2.460 ns against its stores' 2.427 to 2.457 ns; earliest sink in the regeneration | own check `clock-check` (sinks table), run record Derivative floorplans | met |
| control trees | designed, 1.0 ns | scan_en worst slew 0.582 ns, core reset 0.333 ns, slow | own checks `control-trees`, `layout-check` | met |
| hold cells | under 8% of cell area | 0.90% | own check `hold-share` | met |
| cell area by stage | against release 1.1's 2.46 and 2.66 mm2 | 2.457 entering placement, 2.586 after repair, 2.687 after trees, 2.687 mm2 after routing (+1.1%) | `make area-by-stage LAYOUT=pic_compact` | reported |
| routing on Metal1 to Metal5, antennas | clean | 0 violations, no open or short, 0 antenna violations | routing, antenna | met |
| DRC, LVS | clean | pass; the kit's extra rules and density rules left out, as for the main design | drc, lvs | met, with the noted omissions |
| equivalence with the RTL | every register pairs and is proved | as the main design | rtl, equiv | met |
| static IR drop | 3% per rail | 0.065% (0.777 mV) on VDD, 0.061% on VSS, on the same assumed 180 um chip grid (429 and 390 feed points) | ir | met, on the assumed grid |
| scan chains | 8 chains, flushed in shift mode, gates open | 7 x 3,100 or 3,101 on clk, 59 on fe_clk, flushed | own check `scan-shift` | met |
| control outputs after reset | never unknown | known after both resets, rst_n alone, fe_rst_n alone | own check `gate-reset` | met |
| bench, coverage, mutants | as the main design | 12 of 12 runs on RTL and netlists; coverage and mutants as stepping A | bench, gatesim, coverage, mutants | met |
| whole sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS pic_compact: 30 passed | release run of 1.2 | met, signed off |

## What is closed and what is open

Steppings A, B and C and the compact derivative are signed off and released in release 1.3,
whose release run gave SIGNOFF PASS at all four levels with the release bars. Stepping A's and
the derivative's layouts rebuild byte-identical to releases 1.1 and 1.2. Closed and signed off: the specification (the Voltri-PIC plan and interface), the reference
model, RTL 1.1 (release 1.0's RTL with 36 clock gates, frozen again with this layout; see the
plan, section RTL freeze), the testbench, both modes' constraints for both steppings,
synthesis, scan, floorplan, placement, clock trees, control and reset trees, routing, fill and
the GDS of stepping A, and stepping B's ECO with its own checks. The derivative has its own
outline, floorplan, placement settings, clock tree, constraints (stepping B's) and sign-off
configuration (the plan, section Derivative: compact outline), and is closed and signed off
with its own checks. Stepping B's spare cells (the plan, section Spare cells) are counted and
held to their grid and ties by their own check, and stepping C's change (the plan, section
Stepping C, and the interface, section Stepping C) is made by patches in eco/ on copies of the
RTL, the model and the bench, and by a metal-only ECO on stepping B's spares with its own
checks. The hand-off views of the three steppings and of the derivative (`make views`,
`make views LAYOUT=pic_compact`) pass their check and its self-test, and `make views-compare`
holds their models of both modes to flat timing; the integration notes give their figures.

The testbench (tb/ and tests/cases/) is locked as released in 1.0, so the sign-off reads the
open items from `tb/pending`, which is empty while nothing is open. A new test goes in as a
new case folder and a new bench run in design.json. Stepping C's bench is a patch on a copy
(`eco/pic_c_bench.patch`), and its new case `registers_c` runs in the place of `registers`,
since the sign-off takes at most twelve runs; it begins with the `registers` case unchanged.

Open, each with its best figure and cause:
- Stepping C's new case reaches every case of the interface's table but two in simulation: an
  event at saturation (65,535 events, millions of cycles, beyond the bench's time), and the
  same-cycle cases at other alignments than the bench's default seed gives (bracketed so that a
  drift fails the case). Both are covered since 65418ce, after the release, by the proof of
  `STATUS.error` on the patched sequencer and symbol unit, not on stepping C's netlist, which
  the sign-off's equivalence ties to the patched RTL (run record STATUS.error proof). That proof
  shows, under an assumption on the front end's pointer, that no `LATE_WINDOW` or `ABANDONED`
  event meets a register write, so the RTL's clear priority over those two counters cannot be
  seen; a front-end reset within 16 cycles of a pointer step is outside the assumption. A
  `SYM_DROP` event meeting its clear is not proved impossible, and its count is kept either way.
  The sign-off's draw of mutants put none into the new status logic; nine faults planted by hand
  there were each caught by the new case, and 18 planted in copies each fail the proof.
- Stepping C's views, its spare check and the stricter antenna deck ran on its released layout
  outside the release run: the spare check joined stepping C's own checks after the release
  commit, and the views and the deck are not part of `make release`.
- The spare flip-flops are `sg13g2_sdfrbp_1`, with both outputs, while the design's own are
  `sg13g2_sdfrbpq_1` (the plan, section Spare cells). Registers in the pin channels and at the
  core's corners are up to about 450 and 235 um from a cluster, because grid points there are
  dropped.
- One listed miss, R2-1: in stage 2 a symbol that runs past the window end is regenerated
  from the rake's estimate, so at SF 128 with a wide delay spread part of a finger's signal
  never uses a stage-1 estimate. `tb/run_known_miss.sh` holds the case `stage2_source` to its
  failure. A fix needs stage 2 to trail by one window: 319 code rows against the 256 of the
  code RAM, or about 130 more cycles a window against the 62 left (the design review, R2-1).
- Four mutants survive the sign-off's draw (run record RTL 1.1), which counts only its own
  bench runs. Since d325ce8, after the release, each has a tool's answer outside it: 13
  (32,768 dropped symbols, beyond the bench's time) is caught by the STATUS.error proof, and
  17, 102 (both slots) and 110 are proved by miters to change no output of the block, 110 only
  the first flags while their valid is low (`make formal-survivors`, outside CI, four minutes;
  run record Proofs of the mutation survivors). Each proof of 102 and 110 rests on one property
  of the other unit, which is proved on that unit; their composition is by reasoning on how
  `pic` joins the two. Survivor 20, believed unreachable in 1.0, is proved by SBY
  (`make formal`), but under three stated assumptions on how the sequencer drives the lane,
  which are not proved.
- The register comparison with RTL 1.1 proves 21,749 of 21,869 next states; 120 of 67,257
  compare points in the arithmetic rest on 20,000 random cycles. The proofs against release
  1.0's RTL hold `scan_en` at 0, read the gates as load enables, and leave 25 unread bits of
  the symbol unit without a next-state comparison of their own (run record RTL 1.1).
- The main design's clock skew at the slow corner is 0.56 ns against the 0.6 ns limit (1.0:
  0.47 ns), because the symbol unit's store gates put its registers at two depths; stepping B
  reads 0.58 ns on its own constraints. The main design keeps its released tree. The
  derivative's tree is evened out after routing by the router's own step, whose rounds are
  not explained by a figure of ours; it keeps 34 ps under its 0.54 ns aim.
- The derivative's area recovery took only about 0.4% of cell area out, and the derivative
  ends routing with 1.1% more cell area than release 1.1, because its denser die and sharper
  clock tree take more buffers. Its scan chains are stitched before the last global placement,
  which moved a few registers by up to 1,700 um, so some chain hops are long (shift timing
  passes).
- DRC ran without the kit's extra rules and its density rules, and the flow adds no metal
  fill. The kit's density deck, run alone on stepping C's released layout after the release,
  finds every metal below its minimum density (Metal2 13.4% against 35%, TopMetal1 6.0%
  against 25%) and Activ at 34.9% against 35%, so fill must be added inside the outline before
  tape-out, and the timing was signed off without it (run record Metal density of stepping C;
  the integration notes, section Metal density). The drop figures rest on an assumed chip grid
  (the integration notes, section Power).
- The hand-off models are written from the kit's Liberty files, while the sign-off times with
  the flow scripts' older copy. The views' check holds the early arcs' corner order output by
  output, and `make views-compare`, outside the release run, holds each output's early clock to
  output to flat timing of the routed layout (at most 5 ps optimistic, 1.9 ps seen).

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the model's self-test and the check that the committed cases
equal the generator's output, the bench, coverage, mutants and the listed miss through the
sign-off command and the four-state simulator, then synthesis, equivalence with the RTL,
floorplan, placement, the floorplan and scan check, the scan flush and reset check on the
placed netlist (with their self-tests on broken copies), equivalence of the placed netlist,
and the sign-off's early check on the placed DEF. It also applies stepping C's patches to copies
of the RTL, the model and the bench (`make pic-c-sources`), runs the patched model's self-test
and case check (`make model-c`), and the bench and coverage on the patched RTL through stepping
C's configuration (`make bench-c`, `make coverage-c`), and proves `STATUS.error` on the patched RTL
with the proof's self-test (`make status-proof-c`, `make status-proof-self-test-c`, about a
minute). It then places the derivative, holds it to
its own floorplan and scan targets and runs the sign-off's early check on its placed DEF. Each
stage reruns only when its inputs' content changes. CI (`bash .ci/run`, empty HOME) on a clean
clone of 94da1b1, the release commit, passed 23 of 23 steps in 14 minutes, on a clean clone of 99a9b57, which adds stepping C's spare check and documents, 23 of 23 in 14 minutes, on a clean clone of a7734d0, which adds the proof of `STATUS.error`, 25 of 25 in 16 minutes, and on a clean clone of c5e1745, which adds the survivors' proofs outside CI, 25 of 25 in 15 minutes. On 86dbd8c it had failed the proof's self-test (run record STATUS.error proof).

Every make target builds the main design unless `LAYOUT=pic_compact` names the derivative,
which reads `flow/settings_compact.tcl` over the main design's settings, is timed with
stepping B's constraints and builds in `build/pic_compact` (for example
`make gds LAYOUT=pic_compact`, about five minutes from synthesis).

    make signoff

builds everything from synthesis to the GDS (about fifteen minutes), runs the project's own
checks on the routed layout (clock insertion, skew and slew, the control trees, hold-buffer
share, the floorplan, pin and scan check, the scan flush and the reset check with their
self-tests), and then the whole sign-off, `signoff run signoff/pic.toml` (about 40 minutes on
15 cores, up to 20 GB in one process). It then applies stepping B's ECO (`make eco`,
`make gds-b`), runs stepping B's own checks (`make eco-check` and `make spare-check`, each with
its self-test, and the simulations on its netlist) and `signoff run signoff/pic_b.toml`, and
then stepping C's: the patched RTL's synthesis (`make synth-c`), the metal-only ECO
(`make eco-c`, `make gds-c`), its own checks (`make own-checks-c`: the layers changed, the
clock check, the ECO check, the spare check with the spares used, equivalence with the patched netlist, the scan flush through the
grown chain, the reset check, the changed paths' timing and the proof of `STATUS.error` with its
self-test) and `signoff run signoff/pic_c.toml`.
It fails if any of them fails. `make signoff LAYOUT=pic_compact` runs the derivative's own checks (those of stepping A,
with its skew aim of 0.54 ns and the 1.0 ns transition limit, and the check that its
configuration follows stepping A's) and `signoff run signoff/pic_compact.toml` (about 27
minutes). `make release` builds both layouts side by side and runs all four levels with the
sign-off's release bars (`--release`), under which nothing may be open, holds stepping A's routed
DEF to release 1.1's hash and the derivative's to release 1.2's
(`runs/release_1_3_held_layouts.sha256`), and prints the hashes of stepping B's and C's (about
four and a half hours on a clean clone). Thread counts are part of each stage's command, so a stage run with
another `THREADS` than the default 8 is built again, and its layout differs. Run one
whole sign-off at a time: two side by side ran the machine out of memory, and so did one beside
a second, partial run (run record Stepping C).

Outside CI: `make equiv-release` and `make equiv-release-units` prove the working RTL against
release 1.0's, `make formal` proves that mutant 20 of release 1.0 changes no lane output,
`make formal-survivors` proves survivors 17, 102 and 110 of RTL 1.1 with their self-tests,
`make activity` measures each register group's load activity and each clock gate's duty on
the workload, `make power-units` splits a sign-off run's power by unit, register group and
clock branch, `make drop-report` lists a sign-off run's worst drop points and the current around
them, `make views` builds and checks the hand-off views of the three steppings (or of the
derivative), `make views-clock` measures their clocks, `make views-compare` holds the timing
models to flat timing, `make correlate` tables the flow's and the sign-off's timing of one
layout, `make cts-clock-check` judges a clock tree before routing, `make area-by-stage` tables
the cell area by stage against release 1.1's, and `make picture` and `make unit-picture` draw
the layout.
The sign-off's own verdict is the last line; only SIGNOFF PASS signs the block off.

Required tools: the sign-off command `signoff`, OpenROAD, KLayout, Verilator, Yosys with
SymbiYosys, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`, with the flow scripts in
`$FLOW_HOME`, plus the flow's synthesis, layout, simulation and equivalence tools, which
tools/ names with their versions and steps. `make picture` also needs pngquant.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `pic`, package `pic_pkg` |
| eco/ | stepping C's patches to the RTL, the model and the bench, applied to copies in build/pic_c/src, and its design file |
| tb/ | the self-checking testbench, the listed-miss script and the open items (`tb/pending`), locked since release 1.0 |
| model/ | the reference model and the generator of tests/cases/ |
| tests/cases/ | generated bench cases (samples, stimulus, expected outputs) |
| constraints/ | one SDC per mode and stepping |
| flow/ | floorplan, power grid, scan, placement, history fence, control trees, clock-tree, routing, ECO, spare-cell, stepping C and view scripts; the derivative's settings |
| formal/ | the lane and sequencer miters and the proofs of the mutation survivors; the properties of stepping C's `STATUS.error` and their proof job |
| tools/ | the tool layer: make include, synthesis script, wrappers |
| scripts/ | the own checks (floorplan, clock tree, control trees, hold share, scan flush, reset, ECO, spares, stepping C's layers, views, the `STATUS.error` proof), stepping C's patch and routing, the activity and power tables, the feed points, the plan's schedule table |
| signoff/ | the sign-off configurations of the three steppings and the derivative, and their locked limits |
| mk/ | make rules of steppings B and C, the derivative's configuration, the hand-off views and the proofs against release 1.0 |
| doc/ | plan, interface, design review, integration notes |
| runs/ | the run table and the records of runs that decided something |
