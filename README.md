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
metal and via layers alone on stepping B's spares. Release 1.4 mends four defects of RTL 1.1 in
RTL 1.2 and lays every level out again with release 1.1's pins (release 1.2's for the
derivative). Release 1.5 changes no design file and no layout. It runs the goal of at most 2,300
cycles a window at 16 lanes on the slowest peak load of a sweep of finger delays, which takes
2,557 cycles. Release 1.6 makes stepping C's metal change again, with repeaters chosen by
estimated transition, so that no pin is over the 1.0 ns limit. No release since 1.3 is signed
off: every level reads SIGNOFF OPEN with the window goal alone open (section What is closed and
what is open).

![Routed layout](doc/images/routed.png)

The stepping-A layout of releases 1.4 to 1.6 (antenna buffers west, residual banks east, finger
table and code RAM north), drawn by `make picture`. Stepping B's layout differs from it in
115 added and 18 resized cells and in 164 clusters of spare cells (3,936 cells with their tie
cells), and stepping C's differs from stepping B's only in the wiring of 72 nets on Metal1
to Metal4 (drawn below with its results). The placement by unit is in the plan, section
Floorplan. The derivative's layout is shown with its results below.

## Releases

| release | commit | what changed | workload power | setup, slow (A / B, compact) | hold, fast (A / B, compact) | run |
|---|---|---|---|---|---|---|
| 1.0 | 8cd2485 | first release | 117.6 mW | +0.278 / +0.681 ns | +0.049 / +0.036 ns | release run of 1.0, run record Release 1.0 |
| 1.1 | cc6eece | 36 clock gates, the flow's via resistance, control-tree sizing | 61.2 mW | +0.485 / +0.717 ns | +0.043 / +0.054 ns | release run of 1.1, run record Release 1.1 |
| 1.2 | 42877ef | the compact derivative `pic_compact`; both steppings of 1.1 rebuilt byte-identical | 61.2 mW, compact 61.0 mW | +0.485 / +0.717, +0.467 ns | +0.043 / +0.054, +0.050 ns | release run of 1.2, run record Release 1.2 |
| 1.3 | 94da1b1 | spare cells in stepping B; stepping C (`pic_c`), a metal-only change of two registers on five masks; stepping A and the derivative rebuilt byte-identical | B 61.25 mW, C 61.26 mW | +0.485 / +0.713, C +0.713, +0.467 ns | +0.043 / +0.054, C +0.054, +0.050 ns | release run of 1.3, run record Release 1.3 |
| 1.4 | af3015d | RTL 1.2: four defects of RTL 1.1 mended; all four levels laid out again with the released pins, stepping C on seven masks; the window goal measured on one set of delays of the peak load and missed, and stepping C's slew missed on two nets, so not signed off (SIGNOFF OPEN) | A 62.97 mW, B 62.98 mW, C 62.99 mW, compact 62.18 mW | +0.784 / +0.918, C +0.918, +0.516 ns | +0.038 / +0.042, C +0.042, +0.028 ns | runs 1.4-A1 to 1.4-D1, run record Release 1.4 |
| 1.5 | 83ccc5c | no design change: the window goal run on the slowest peak load of a sweep of 4,616 sets of finger delays (2,557 cycles at 16 lanes, not a bound) and missed; release 1.4's layouts built again byte-identical; stepping C's slew still missed, so not signed off (SIGNOFF OPEN) | A 62.97 mW, B 62.98 mW, C 62.99 mW, compact 62.18 mW | +0.784 / +0.918, C +0.918, +0.516 ns | +0.038 / +0.042, C +0.042, +0.028 ns | runs 1.5-A1 to 1.5-D1, run record Release 1.5 |
| 1.6 | aa7f78e | stepping C's metal change made again on the same stepping-B layout, with repeaters chosen by estimated transition and no layout written with a pin over a limit: no pin over 1.0 ns, seven masks; steppings A and B and the derivative unchanged; the window goal still missed, so not signed off (SIGNOFF OPEN) | A 62.97 mW, B 62.98 mW, C 63.00 mW, compact 62.18 mW | +0.784 / +0.918, C +0.918, +0.516 ns | +0.038 / +0.042, C +0.042, +0.028 ns | run 1.6-C1 with runs 1.5-A1, 1.5-B1 and 1.5-D1, run record Release 1.6 |

Release 1.0 rebuilds from its own commit: `git checkout 8cd2485 && make release` in a clean
checkout, and releases 1.1, 1.2 and 1.3 from cc6eece, 42877ef and 94da1b1 in the same way
(stepping B without spare cells is release 1.2's). Releases 1.4, 1.5 and 1.6 rebuild from their
commits with `make release RELEASE_BARS=`, since the release bars fail on their open items;
the stepping-C layout of releases 1.4 and 1.5, with its slew miss, builds from 83ccc5c with
`make gds-c`. The run records of
the earlier releases stay as written. Release 1.0 kept its open items in `signoff/pending`,
from before the testbench was locked.

## Targets and results

### Release 1.6

Release 1.6 is commit aa7f78e. It changes stepping C's layout alone. The metal-only ECO
(`flow/eco_c.tcl`) now times each branch that the change adds to a net of stepping B, on wires
estimated from the placement, and gives a branch that would take its net past 0.75 ns a spare
repeater: of the nearest candidates, the one with the lowest estimate. Its last stage
(`flow/eco_c_final.tcl`) extracts the routed change and writes no layout where a pin is over its
transition or capacitance limit. The change was made again on the same stepping-B layout (`make
gds-c` in the working tree at c5fa7f2 with 8 threads) and signed off once in the working tree at
3eaae3f with `--record -j 8`:

    SIGNOFF OPEN pic_c (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Its one open item is the window goal, as at every level. Steppings A and B and the derivative
keep release 1.4's layouts (`runs/release_1_6_layouts.sha256` holds all four routed DEFs), and
their figures and verdicts are those of runs 1.5-A1, 1.5-B1 and 1.5-D1 at bc6ee35, which were
not run again: since then only stepping C's flow, layout and rows of `tb/pending` changed.
Stepping C's own checks ran on its new layout (run record Release 1.6). "record" reads not
applicable because `--record` wrote the run's figures to runs/signoff.csv. "Own check" names
the make target that the sign-off targets run; runs/ has the records and runs/runs.csv the run
table. The tools each step uses are listed in tools/.

Release 1.5 (83ccc5c) has stepping C's layout of release 1.4, with 9 pins over the transition
limit. Its tables are in that commit's README.

Release 1.3 (94da1b1) was signed off with the release bars at all four levels, by `make
release` on a clean clone (run record Release 1.3). Its tables are in that commit's README.

### Stepping A

Stepping A's figures come from the whole sign-off run 1.5-A1 (`signoff run signoff/pic.toml
--record` in the working tree at bc6ee35, on release 1.4's layout built again, routed DEF SHA-256
9ebdac6f..., `runs/release_1_4_layouts.sha256`) and its own checks (`make own-checks`, run for
release 1.4 on the same layout), unless the row names another run.

| target | specification | measured | source | state |
|---|---|---|---|---|
| workload power | at most 90 mW (goal of release 1.1) | 62.97 mW (1.1: 61.2 mW, 1.0: 117.6 mW); clock 18.8 mW | power, goals | met |
| window cycles at 16 lanes | at most 2,300 on every legal load | 2,557 on the peak load (every user at SF 16, all 64 fingers), the largest span of a sweep of 4,616 sets of finger delays and not a bound; run `workload_peak` has that load; 2,238 on the workload | bench, goals; `make window-sweep` | missed, listed in `tb/pending` |
| window cycles | at most 3,840 | 2,557, the most of the same sweep | bench; `make window-sweep` | met on every load of the sweep |
| bench, twelve runs | all pass | 12 of 12, and on the synthesized and final netlists from four starts each | bench, gatesim | met |
| line and branch coverage | 90% | 99.6% lines, 98.5% branches (four listed exclusions) | coverage | met |
| mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), control 90% (18 of 20) | mutants | met |
| cells | about 122,000 planned, check at twice that | 122,818 logic cells (137,107 from synthesis with buffers and ties), 21,830 flip-flops | size | met against the corrected plan |
| outline | 3:2 rectangle at 53% start, at most 6,158,000 um2 | 3039.36 x 2026.08 um, 6,157,987 um2; 56.9% after routing | goals, own check `layout-check` | met, frozen |
| pins | release 1.1's positions | all 272 signal pins at the pin table's positions | own check `pin-check` with its self-test | met |
| setup and hold, func and shift, three corners | no violation | setup +0.784 ns (func, slow), hold +0.038 ns (fast) | slack | met |
| max transition, capacitance, fanout | 1.5 ns and the Liberty limits | no pin over | electrical | met |
| clock insertion and skew, slow corner | 3.0 ns, 0.6 ns | 2.804 ns, 0.532 ns (derates in, no pessimism removal); fast 1.233 / 0.264 ns; clock slew 0.173 ns | own check `clock-check` | met |
| control trees | fanout 8, designed trees | scan_en 21,884 loads, 2.72 ns insertion in shift at slow, 0.831 ns worst slew; every reset tree within 0.806 ns | own checks `control-trees`, `layout-check` | met |
| finger table's address and data | no flip-flop with a live asynchronous reset behind them | 70 flip-flops, reset tied | own check `finger-table-check` with its self-test (CI) | met |
| hold buffers | under 8% of cell area | 0.53% | own check `hold-share` | met |
| routing on Metal1 to Metal5, antennas | clean | 0 violations, no open or short, 0 antenna violations | routing, antenna | met |
| DRC, LVS | clean | pass; the kit's extra rules left out, as the sign-off does over 10,000 cells, and no density rules | drc, lvs | met, with the noted omissions |
| equivalence with the RTL | every register pairs and is proved | 21,819 of 21,939 next states proved; no difference in 64 random runs of 20,000 cycles | rtl, equiv | met |
| crossings | every crossing has its scheme | pass | crossings | met |
| static IR drop | 3% per rail | 0.066% (0.792 mV) on VSS, 0.059% on VDD, on an assumed 180 um chip grid | ir | met, on the assumed grid |
| scan chains | 8 chains, flushed in shift mode, gates open | 7 x 3,109 to 3,111 on clk, 59 on fe_clk, flushed | own check `scan-shift` | met |
| control outputs after reset | never unknown | known after both resets, rst_n alone, fe_rst_n alone | own check `gate-reset` | met |
| whole sign-off | SIGNOFF PASS | SIGNOFF OPEN pic (not signed off): 28 passed; open: goals (the window goal above) | run 1.5-A1 | open |

### Stepping B

Stepping B's figures come from the whole sign-off run 1.5-B1 (`signoff run signoff/pic_b.toml
--record -j 8` in the working tree at bc6ee35, on release 1.4's layout built again, routed DEF SHA-256
ae28d4f4...) and its own checks (those of `make signoff-b`, run for release 1.4 on the same
layout), unless the row names another run.

| target | specification | measured | source | state |
|---|---|---|---|---|
| workload power | at most 90 mW | 62.98 mW; clock 18.8 mW | power, goals | met |
| window cycles at 16 lanes | at most 2,300 on every legal load | 2,557 on the peak load, the sweep's slowest, as stepping A | bench, goals | missed, listed in `tb/pending` |
| max transition | 1.0 ns | 100 slew misses over 1.0 ns before the ECO; after it no pin over | ECO log; electrical | met |
| setup and hold at 60 ps hold uncertainty | no violation | setup +0.918 ns (func, slow), hold +0.042 ns (fast) | slack | met |
| setup kept at both corners | not below zero | func slow +0.684 ns, shift slow +4.894 ns, fast +2.715 / +7.046 ns (OpenSTA, kit Liberty) | own check `eco-check` | met |
| instances moved | at most 3% | 0.089% (143); the ECO's repairs added 115 cells (6 of them hold buffers) and resized 18 | own check `eco-check`; frozen | met |
| spare cells | a cluster about every 175 um, 1 to 2% of the cell area, inputs tied | 164 clusters on a 175 um grid, 3,936 spares and tie cells (two scan flip-flops, three AND-OR gates, one NAND, NOR, inverter, buffer, mux, OR-AND and XOR each, 12 tie cells), 52,966 um2, 1.93% | own check `spare-check` with its self-test | met |
| frozen logic, pins, outline, clock tree | unchanged but for the listed spares | 0 changes beyond the 328 spare flip-flops and their gates, which the configuration lists | frozen, own check `eco-check` | met |
| hold cells | under 8% of cell area | 0.52% | own check `eco-check` | met |
| clock insertion and skew | 3.0 ns, 0.6 ns | 2.804 / 0.532 ns slow, 1.233 / 0.264 ns fast, clock slew 0.173 ns against 1.0 ns, as stepping A | own check `eco-check` | met |
| scan chains and resets on the ECO netlist | as stepping A, spares off the chains | the same 8 chains traced and flushed, 328 spare flip-flops with tied clocks; control outputs known after both resets, rst_n alone, fe_rst_n alone | own checks `scan-shift`, `gate-reset` | met |
| equivalence | with RTL 1.2 and stepping A's synthesized netlist | rtl: 21,819 of 21,939 next states proved, no difference in 64 random runs of 20,000 cycles; equiv: every register, output and macro input proved | rtl, equiv | met |
| static IR drop | 3% per rail | 0.066% (0.792 mV) on VSS, 0.059% on VDD, on the assumed grid | ir | met, on the assumed grid |
| whole sign-off | SIGNOFF PASS | SIGNOFF OPEN pic_b (not signed off): 29 passed; open: goals (the window goal) | run 1.5-B1 | open |

### Stepping C

Stepping C is a metal-only ECO on stepping B's routed layout: the patched RTL (`eco/pic_c_rtl.patch`)
is synthesized, its difference found and mapped onto stepping B's spares, and only the changed
nets are routed, on Metal1 to Metal4 (the plan, section Stepping C). A branch that would take a
net of stepping B past 0.75 ns on estimated wires gets a spare as a repeater, and the last stage
writes no layout with a pin over its limit. Its figures come from the whole sign-off run 1.6-C1
(`signoff run signoff/pic_c.toml --record -j 8` in the working tree at 3eaae3f, on the layout
that c5fa7f2 builds, routed DEF SHA-256 4a582100...) and its own checks (`make own-checks-c`, on
the same layout; run record Release 1.6), unless the row names another run.

![Stepping C's change](doc/images/eco_c.png)

Stepping C's change, drawn by `make picture-c` in a window of about 600 x 770 um round the
spares that it uses: in yellow the 18 nets of stepping B that it extends or routes again, in
magenta the 26 nets that it adds, in green the 26 spares, with their cluster numbers.

| target | specification | measured | source | state |
|---|---|---|---|---|
| function | `STATUS[3]` error and `ID[15:8]` = 0x02 (interface, section Stepping C) | the whole bench on the patched RTL, with `registers_c` in the `registers` run's place: 12 of 12 | bench, gatesim | met |
| coverage, mutants on the patched RTL | 90%; 26 of 30 and 14 of 20 | 99.75% lines, 98.65% branches; 27 of 30, control 18 of 20 | coverage, mutants | met |
| `STATUS.error` at every alignment and at saturation | each case of the interface's table, section Stepping C | 18 properties of the bit and the four counters proved by induction from any state of the patched sequencer and symbol unit, and the property on register writes from reset (assuming the front end's pointer holds 16 cycles after each step); every planted fault fails its property | own checks `status-proof-c`, `status-proof-self-test-c`; run record STATUS.error proof | met, on the patched RTL |
| masks | metal only; aim: Metal1 to Metal3 with Via1 and Via2 | the same cells in the same places, fill included; seven layers changed (Metal1 to Metal4, Via1 to Via3) on 72 nets, Via4 to TopMetal1 unchanged | frozen (base layers, held layers), own check `eco-c-layers` | metal only met; five-mask aim missed |
| spares used | nearest free spares of each type | 26 of stepping B's spares: the new flip-flop, 15 gates and 10 repeaters (one flip-flop, nine AND-OR, three NAND, four NOR, four inverters, four multiplexers, one buffer) in clusters 097, 109, 110, 122, 123 and 139, 63 inputs driven; 1,942 left, each still tied with open outputs | own check `spare-check-c` with its self-test | met |
| new flip-flop | ungated clk leaf of at most 7 sinks, no late sink; core reset leaf; a clk chain 0 to 6 | `spare_c110_flop_1` on leaf `clknet_leaf_19_clk`, 2 sinks before, latest 2.664 ns against the tree's latest 2.804 ns; reset leaf with 7 loads; chain 2, between `reg_rdata[7]` and `reg_rdata[11]`, as in release 1.4 | the ECO's record; run record Release 1.6 | met |
| setup and hold at 60 ps hold uncertainty | no violation | setup +0.918 ns (func, slow), hold +0.042 ns (fast); the changed paths: `reg_rdata[3]` +2.708 to +2.190 ns setup, `reg_rdata[8]` and `[9]` +1.909 and +1.907 ns, the new register +1.078 ns, hold +0.203 ns or more | slack; own check `eco-c-paths` | met |
| max transition, capacitance, fanout | 1.0 ns and the Liberty limits | no pin over, at either mode; the ECO's last stage read the worst pin of a changed net at 0.876 ns (slow, its own extraction) and stops where any pin is over, seen on release 1.5's layout (9 pins) and with a 0.5 ns limit | electrical; ECO stage `eco-c`, own check `eco-c-limits-self-test` | met |
| clock insertion and skew | 3.0 ns, 0.6 ns | 2.804 / 0.529 ns slow, 1.233 / 0.264 ns fast, 21,782 sinks; clock slew 0.173 ns | own check `clock-check-c` | met |
| instances moved, hold cells, setup kept | at most 3%, under 8%, not below zero | 0 moved, 0 added; hold cells 0.52%; of stepping B's 328 tied spare flip-flops only the new register clocked; setup at both corners in both modes within 0.007 ns of stepping B's, worst +0.684 ns (func, slow, OpenSTA with the kit's Liberty) | own check `eco-check-c` with its self-test; frozen | met |
| scan chains and resets | flushed through the grown chain; `STATUS[3]` known after reset | 8 chains flushed, chain 2 at 3,112, 327 spare flip-flops off the chains; control outputs and the reads of ID, CTRL and STATUS known after both resets, rst_n alone, fe_rst_n alone (patched reset bench) | own checks `scan-shift-c`, `gate-reset-c`, `gatesim-self-test-c` | met |
| equivalence | with the patched RTL's netlist and the patched RTL | equiv: every register, output and macro input proved against the patched RTL's netlist; rtl: 21,819 of 21,940 next states proved, no difference in 64 random runs of 20,000 cycles; the routed netlist equivalent to the patched RTL's netlist | equiv, rtl; own check `equiv-eco-c` | met |
| workload power | at most 65 mW | 63.00 mW (release 1.5: 62.99 mW) | power, goals | met |
| window cycles at 16 lanes | at most 2,300 on every legal load | 2,557 on the peak load, the sweep's slowest, as stepping A | bench, goals | missed, listed in `tb/pending` |
| hand-off views | built and checked like stepping B's | made again from this layout: 272 port bits, 16 damaged copies fail; their models not compared with flat timing | `make views-c`, `make views-check-c` | met; comparison not run |
| whole sign-off | SIGNOFF PASS | SIGNOFF OPEN pic_c (not signed off): 29 passed; open: goals (the window goal) | run 1.6-C1 | open |

### Compact derivative

![Routed layout of the derivative](doc/images/routed_compact.png)

The derivative's layout of releases 1.4 to 1.6, drawn by `make picture LAYOUT=pic_compact`: the same ten
SRAMs and pins in a 2800.80 x 1867.32 um die, with the residual banks on the south end of the east
edge and the code history fenced under the code RAM (the plan, section Derivative: compact
outline). Its figures come from the sign-off run 1.5-D1 (`signoff run signoff/pic_compact.toml
--record` in the working tree at bc6ee35, on release 1.4's layout built again, routed DEF SHA-256
79dc3c5b...) and its own checks (`make own-checks LAYOUT=pic_compact`, run for release 1.4 on
the same layout), unless the row names another run.

| target | specification | measured | source | state |
|---|---|---|---|---|
| die area | 3:2, at most 5,234,000 um2 (85% of the main design's die) | 2800.80 x 1867.32 um, 5,229,990 um2 (84.93%), 62.8% start utilization | goals, own check `layout-check` | met |
| pins | release 1.2's positions | all 272 signal pins at the pin table's positions | own check `pin-check` with its self-test | met |
| workload power | at most 65 mW | 62.18 mW (release 1.2: 61.03 mW); clock 17.4 mW | power, goals | met |
| window cycles at 16 lanes | at most 2,300 on every legal load | 2,557 on the peak load, the sweep's slowest, as the main design | bench, goals | missed, listed in `tb/pending` |
| setup and hold, func and shift, three corners, 60 ps hold uncertainty | no violation | setup +0.516 ns (func, slow), hold +0.028 ns (fast) | slack | met |
| max transition, capacitance, fanout | 1.0 ns and the Liberty limits | no pin over | electrical | met |
| clock insertion and skew, slow corner | 3.0 ns, 0.54 ns (own aim under the 0.6 ns limit) | 2.496 ns, 0.435 ns; fast 1.103 / 0.248 ns; clock slew 0.250 ns | own check `clock-check` | met |
| control trees | designed, 1.0 ns | scan_en worst slew 0.636 ns, core reset 0.252 ns, slow | own checks `control-trees`, `layout-check` | met |
| hold cells | under 8% of cell area | 0.80% | own check `hold-share` | met |
| routing on Metal1 to Metal5, antennas | clean | 0 violations, no open or short, 0 antenna violations | routing, antenna | met |
| DRC, LVS | clean | pass; the kit's extra rules and density rules left out, as for the main design | drc, lvs | met, with the noted omissions |
| equivalence with the RTL | every register pairs and is proved | as the main design: 21,819 of 21,939 next states proved against the RTL, every register against the synthesized netlist | rtl, equiv | met |
| static IR drop | 3% per rail | 0.084% (1.007 mV) on VSS, 0.071% (0.847 mV) on VDD, on the same assumed 180 um chip grid | ir | met, on the assumed grid |
| scan chains | 8 chains, flushed in shift mode, gates open | 6 x 3,110 and 3,111 on clk, 59 on fe_clk, flushed | own check `scan-shift` | met |
| control outputs after reset | never unknown | known after both resets, rst_n alone, fe_rst_n alone | own check `gate-reset` | met |
| bench, coverage, mutants | as the main design | 12 of 12 runs on RTL and netlists; coverage and mutants as stepping A | bench, gatesim, coverage, mutants | met |
| whole sign-off | SIGNOFF PASS | SIGNOFF OPEN pic_compact (not signed off): 28 passed; open: goals (the window goal) | run 1.5-D1 | open |

## What is closed and what is open

Releases 1.4, 1.5 and 1.6 are not signed off. Every level reads SIGNOFF OPEN with the window
goal alone open, which the peak load misses (below). Every other check of the sign-off passes,
and every own check passes, stepping C's ECO check now with its verdict on setup. Release 1.3 (94da1b1) stays the last signed-off release, with RTL 1.1
and its four defects. Closed: the specification (the Voltri-PIC plan and interface), the
reference model, RTL 1.2 (RTL 1.1 with the four mends and nothing else; the plan, section RTL
freeze), the testbench with its new cases, both modes' constraints for both steppings,
synthesis, scan, floorplan with the pin tables, placement, clock trees, control and reset
trees, routing, fill and the GDS of stepping A, and stepping B's ECO with its spares and own
checks. The derivative has its own outline, floorplan, placement settings, clock tree,
constraints (stepping B's) and sign-off configuration (the plan, section Derivative: compact
outline), with its own checks. Stepping B's spare cells (the plan, section Spare cells) are
counted and held to their grid and ties by their own check, and stepping C's change (the plan,
section Stepping C, and the interface, section Stepping C) is made by patches in eco/ on copies
of the RTL, the model and the bench, and by a metal-only ECO on stepping B's spares with its own
checks. The hand-off views of steppings A and B and of the derivative (`make views`,
`make views LAYOUT=pic_compact`) were made from the layouts of 77a0607, and stepping C's
(`make views-c`) from its layout of release 1.6; all pass their check and its self-test, and
the integration notes give their figures.

The testbench (tb/ and tests/cases/) is locked as released in 1.0, so the sign-off reads the
open items from `tb/pending`. A new test goes in as a new case folder and a new bench run in
design.json. The sign-off takes at most twelve runs, so each new case of release 1.4
(`backpressure_restart`, `estimates_restart`, `fe_reset_output`, `split_reset` and
`workload_peak`) begins with a locked case unchanged and runs in its place, in design.json and
in stepping C's `eco/pic_c_design.json`. Stepping C's bench is a patch on a copy
(`eco/pic_c_bench.patch`), and its case `registers_c` runs in the place of `registers` in the
same way.

Open, each with its best figure and cause:
- The window goal (requirements: a 128-chip window passes both stages in at most 2,300 cycles
  at 16 lanes) is missed on the peak load: every user at SF 16, all 64 fingers, 17 on phase 0
  and 15 on phase 1 on each antenna, no delay on a 16-chip boundary. Its span depends on where
  the finger delays fall, and no bound on it is derived. The figure is the largest span of a
  sweep of 4,616 sets of delays at each lane count (`make window-sweep`): 2,557 cycles at 16
  lanes, on the load that the run `workload_peak` has, and 3,095 in a 24-lane build, against
  2,238 on the workload. Of the sweep's loads at 16 lanes one met the goal. At 24 lanes the
  search still found slower loads near its end. The symbol unit takes one term and one segment
  a cycle, and a pass of the peak load sends 144 segments at 16 lanes and 216 at 24 against its
  128 chips. Meeting the goal needs a symbol unit that takes more than one segment a cycle (the
  plan, section Overhead per pass, which gives both loads; run record Release 1.5). The item
  stands in `tb/pending`, and it holds every level at SIGNOFF OPEN.
- Weaknesses of release 1.4's new cases. `estimates_restart` relies on today's rates of one
  estimate every five cycles and one access every six, and `fe_reset_output` and `split_reset`
  place their front-end resets by today's pass lengths, so a change of schedule could let them
  pass without reaching the defect they show. `split_reset`'s reset comes a window later than
  the defect first showed, because the model drops the counts of a window that `fe_rst_n`
  abandons while the RTL keeps its `MISSING_EST` counts, which the interface leaves open.
  `backpressure_restart` ends with an idle `fe_rst_n` for the bench's drop bookkeeping. The
  locked testbench's comment that lists the runs still names the runs that the new cases
  replaced.
- The code RAM, the residual banks and the antenna buffers take their address and data from
  registers with an asynchronous reset, as the finger table did before RTL 1.2. The interface
  keeps none of their contents through that reset and each is written again before it is read,
  so they were left as they are, unchecked by `finger-table-check`.
- Stepping C changes seven masks (Metal1 to Metal4, Via1 to Via3) against the aim of five,
  because on the layout of RTL 1.2 the read-data registers stand up to 400 um from the logic
  that drives them. Its gates lie up to 287 um from their targets, with ten spares used as
  repeaters (run record Release 1.6).
- Stepping C's repeaters are chosen on estimated wires, which on this change read up to a
  third low after routing, and three of its nets stay over the ECO's 0.75 ns aim on that
  estimate (`_078835_` 0.816 ns, `_059290_` 0.773 ns, `_067665_` 0.751 ns), where no spare near
  enough gave less. The limit is held by the ECO's last stage, which extracts the routed change
  and writes no layout with a pin over 1.0 ns, and by the sign-off; the worst changed net read
  0.876 ns there. The ECO places its gates by their consumers and inputs alone, and does not
  move a gate nearer a weak input; a later change may stop at that stage for want of a near
  spare. The rule has run on this one change.
- Stepping C's new case reaches every case of the interface's table but two in simulation: an
  event at saturation (65,535 events, millions of cycles, beyond the bench's time), and the
  same-cycle cases at other alignments than the bench's default seed gives (bracketed so that a
  drift fails the case). Both are covered by the proof of `STATUS.error` on the patched
  sequencer and symbol unit, not on stepping C's netlist, which the sign-off's equivalence ties
  to the patched RTL (run record STATUS.error proof). That proof shows, under an assumption on
  the front end's pointer, that no `LATE_WINDOW` or `ABANDONED` event meets a register write, so
  the RTL's clear priority over those two counters cannot be seen; a front-end reset within 16
  cycles of a pointer step is outside the assumption. A `SYM_DROP` event meeting its clear is
  not proved impossible, and its count is kept either way. The sign-off's draw of mutants put
  none into the new status logic; nine faults planted by hand there were each caught by the new
  case, and 18 planted in copies each fail the proof.
- `make release` has not run on a clean clone for releases 1.4, 1.5 and 1.6: each level was
  signed off once in the working tree (runs 1.5-A1 to 1.5-D1 for release 1.5, and 1.6-C1 for
  stepping C's new layout), and the release bars would fail on the open goal. For release 1.5
  the four layouts were built again from an empty build folder in the working tree and matched
  release 1.4's hashes; for release 1.6 stepping C's layout was built once, in the working tree
  on release 1.4's stepping-B layout.
  The stricter antenna deck of the sign-off's closing notes ran on release 1.3's stepping C and
  on release 1.6's (no marker either time), not on the layouts of steppings A and B and the
  derivative of release 1.4.
- The spare flip-flops are `sg13g2_sdfrbp_1`, with both outputs, while the design's own are
  `sg13g2_sdfrbpq_1` (the plan, section Spare cells). Registers in the pin channels and at the
  core's corners are up to about 450 and 235 um from a cluster, because grid points there are
  dropped.
- One listed miss, R2-1: in stage 2 a symbol that runs past the window end is regenerated
  from the rake's estimate, so at SF 128 with a wide delay spread part of a finger's signal
  never uses a stage-1 estimate. `tb/run_known_miss.sh` holds the case `stage2_source` to its
  failure. A fix needs stage 2 to trail by one window: 319 code rows against the 256 of the
  code RAM, or about 130 more cycles a window against the 62 left (the design review, R2-1).
- Five mutants survive the sign-off's draw on RTL 1.2, which counts only its own bench runs:
  13, 17, 21, 102 and 110, where 21 is release 1.0's survivor 20 at a new number (run record RTL
  changes after the freeze). Each has a tool's answer outside the draw: 13 (32,768 dropped
  symbols, beyond the bench's time) is caught by the STATUS.error proof, 17, 102 (both slots)
  and 110 are proved by miters to change no output of the block, 110 only the first flags while
  their valid is low (`make formal-survivors`, outside CI, four minutes; run record Proofs of the
  mutation survivors), and 21 is proved by SBY (`make formal`) under three stated assumptions on
  how the sequencer drives the lane, which are not proved. Each proof of 102 and 110 rests on
  one property of the other unit, which is proved on that unit; their composition is by
  reasoning on how `pic` joins the two.
- The register comparison with RTL 1.2 proves 21,819 of 21,939 next states, and the other 120,
  in the arithmetic, rest on 64 random runs of 20,000 cycles. RTL 1.2 changes function, so it is
  not compared with RTL 1.1 or release 1.0. `make equiv-release` and `make equiv-release-units`
  prove RTL 1.1 against release 1.0's RTL at 94da1b1, holding `scan_en` at 0, reading the gates
  as load enables, and leaving 25 unread bits of the symbol unit without a next-state comparison
  of their own (run record RTL 1.1).
- The main design's clock skew at the slow corner is 0.53 ns against the 0.6 ns limit (1.0:
  0.47 ns), because the symbol unit's store gates put its registers at two depths. The
  derivative's tree is evened out after routing by the router's own step, whose rounds are
  not explained by a figure of ours; it reads 0.435 ns against its 0.54 ns aim.
- In release 1.2's layout the derivative's area recovery took only about 0.4% of cell area
  out, and the derivative ended routing with 1.1% more cell area than release 1.1, because its
  denser die and sharper clock tree take more buffers (run record Derivative floorplans; not
  measured again on release 1.4's layout). Its scan chains are stitched before the last global
  placement, so some chain hops are long (shift timing passes).
- DRC ran without the kit's extra rules and its density rules, and the flow adds no metal
  fill. The kit's density deck, run alone on release 1.3's stepping C, found every metal below
  its minimum density (Metal2 13.4% against 35%, TopMetal1 6.0% against 25%) and Activ at 34.9%
  against 35%, so fill must be added inside the outline before tape-out, and the timing was
  signed off without it (run record Metal density of stepping C; the integration notes, section
  Metal density). The density deck did not run on release 1.4's layouts. The drop figures rest
  on an assumed chip grid (the integration notes, section Power).
- The hand-off models are written from the kit's Liberty files, while the sign-off times with
  the flow scripts' older copy. The views' check holds the early arcs' corner order output by
  output, and `make views-compare`, outside the release run, holds each output's early clock to
  output to flat timing of the routed layout (at most 5 ps optimistic; 2.1 ps seen in stepping A and 0.9 ps in the derivative on release 1.4's views; steppings B and C were not compared for release 1.4).

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the model's self-test and the check that the committed cases
equal the generator's output, the bench, coverage, mutants and the listed miss through the
sign-off command and the four-state simulator, then synthesis, the finger-table pin check
with its self-test, equivalence with the RTL, floorplan, placement, the floorplan and scan
check, the pin check against the pin table, the scan flush and reset check on the placed
netlist (with their self-tests on broken copies), equivalence of the placed netlist, and the
sign-off's early check on the placed DEF. It also applies stepping C's patches to copies
of the RTL, the model and the bench (`make pic-c-sources`), runs the patched model's self-test
and case check (`make model-c`), and the bench and coverage on the patched RTL through stepping
C's configuration (`make bench-c`, `make coverage-c`), and proves `STATUS.error` on the patched RTL
with the proof's self-test (`make status-proof-c`, `make status-proof-self-test-c`, about a
minute). It then places the derivative, holds it to its own floorplan, scan and pin targets
and runs the sign-off's early check on its placed DEF. Each stage reruns only when its inputs'
content changes. CI (`bash .ci/run`, empty HOME) on a clean clone of c4ff2af, the last commit
before release 1.6's documents, ran its 29 steps in 24 minutes, beside stepping C's own checks
and hand-off views, and passed all 29. It builds no stepping-C layout. Earlier CI runs are
recorded in the README of their commits.

Every make target builds the main design unless `LAYOUT=pic_compact` names the derivative,
which reads `flow/settings_compact.tcl` over the main design's settings, is timed with
stepping B's constraints and builds in `build/pic_compact` (for example
`make gds LAYOUT=pic_compact`, about five minutes from synthesis).

    make signoff

builds everything from synthesis to the GDS (about fifteen minutes), runs the project's own
checks on the routed layout (clock insertion, skew and slew, the control trees, hold-buffer
share, the floorplan, pin and scan check, the pins against the pin table, the scan flush and
the reset check with their self-tests), and then the whole sign-off, `signoff run signoff/pic.toml` (about 40 minutes on
15 cores, up to 20 GB in one process). It then applies stepping B's ECO (`make eco`,
`make gds-b`), runs stepping B's own checks (`make eco-check` and `make spare-check`, each with
its self-test, and the simulations on its netlist) and `signoff run signoff/pic_b.toml`, and
then stepping C's: the patched RTL's synthesis (`make synth-c`), the metal-only ECO
(`make eco-c`, `make gds-c`), its own checks (`make own-checks-c`: the self-test of the ECO's
limit check, the layers changed, the clock check, the ECO check, the spare check with the spares used, equivalence with the patched netlist, the scan flush through the
grown chain, the reset check, the changed paths' timing and the proof of `STATUS.error` with its
self-test) and `signoff run signoff/pic_c.toml`.
It fails if any of them fails. `make signoff LAYOUT=pic_compact` runs the derivative's own checks (those of stepping A,
with its skew aim of 0.54 ns and the 1.0 ns transition limit, and the check that its
configuration follows stepping A's) and `signoff run signoff/pic_compact.toml` (about 27
minutes). `make release` builds both layouts side by side, runs all four levels with the
sign-off's release bars (`--release`), under which nothing may be open, and holds the four
routed DEFs to release 1.6's hashes (`runs/release_1_6_layouts.sha256`); release 1.3's took
four and a half hours on a clean clone. While the window goal stays open in `tb/pending` the
bars fail, and `make release RELEASE_BARS=` runs the same sign-offs without them. Thread counts are part of each stage's command, so a stage run with
another `THREADS` than the default 8 is built again, and its layout differs. Run one
whole sign-off at a time: two side by side ran the machine out of memory, and so did one beside
a second, partial run (run record Stepping C).

Outside CI: `make equiv-release` and `make equiv-release-units` prove RTL 1.1 against release
1.0's RTL and run at 94da1b1 (RTL 1.2 changes function, so they are not run on it),
`make formal` proves that mutant 20 of release 1.0 changes no lane output,
`make window-sweep` runs the peak load over 4,616 sets of finger delays at 16 and at 24 lanes
(about an hour) and writes `runs/window_sweep_16.csv` and `runs/window_sweep_24.csv`,
`make formal-survivors` proves survivors 17, 102 and 110 with their self-tests,
`make activity` measures each register group's load activity and each clock gate's duty on
the workload, `make power-units` splits a sign-off run's power by unit, register group and
clock branch, `make drop-report` lists a sign-off run's worst drop points and the current around
them, `make views` builds and checks the hand-off views of the three steppings (or of the
derivative), `make views-clock` measures their clocks, `make views-compare` holds the timing
models to flat timing, `make correlate` tables the flow's and the sign-off's timing of one
layout, `make cts-clock-check` judges a clock tree before routing, `make area-by-stage` tables
the cell area by stage against release 1.1's, and `make picture`, `make unit-picture` and
`make picture-c` draw the layout and stepping C's change.
The sign-off's own verdict is the last line; only SIGNOFF PASS signs the block off.

Required tools: the sign-off command `signoff`, OpenROAD, KLayout, Verilator, Yosys with
SymbiYosys, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`, with the flow scripts in
`$FLOW_HOME`, plus the flow's synthesis, layout, simulation and equivalence tools, which
tools/ names with their versions and steps. `make picture`, `make unit-picture` and `make picture-c` also need pngquant.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `pic`, package `pic_pkg` |
| eco/ | stepping C's patches to the RTL, the model and the bench, applied to copies in build/pic_c/src, and its design file |
| tb/ | the self-checking testbench, the listed-miss script and the open items (`tb/pending`), locked since release 1.0 |
| model/ | the reference model and the generator of tests/cases/ |
| tests/cases/ | generated bench cases (samples, stimulus, expected outputs) |
| constraints/ | one SDC per mode and stepping |
| flow/ | floorplan, power grid, scan, placement, history fence, control trees, clock-tree, routing, ECO, spare-cell, stepping C and view scripts; the derivative's settings; the pin tables (`flow/pins`, generated by `scripts/pin_table.py`) |
| formal/ | the lane and sequencer miters and the proofs of the mutation survivors; the properties of stepping C's `STATUS.error` and their proof job |
| tools/ | the tool layer: make include, synthesis script, wrappers |
| scripts/ | the own checks (floorplan, pins, clock tree, control trees, hold share, scan flush, reset, finger-table pins, ECO, spares, stepping C's layers, views, the `STATUS.error` proof), stepping C's patch and routing, the activity and power tables, the feed points, the plan's schedule table, the window sweep |
| signoff/ | the sign-off configurations of the three steppings and the derivative, and their locked limits |
| mk/ | make rules of steppings B and C, the derivative's configuration, the hand-off views, the proofs against release 1.0 and the window sweep |
| doc/ | plan, interface, design review, integration notes |
| runs/ | the run table, the records of runs that decided something, and the window sweep's tables (generated by `scripts/window_sweep.py`) |
