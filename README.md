# Voltri-PIC

Voltri-PIC is the two-stage chip-level parallel interference canceller of a WCDMA NodeB
uplink receiver, in IHP SG13G2 at 115.2 MHz. It keeps the last 512 chips of two receive
antennas at two samples per chip and works through them in windows of 128 chips. In each
window it regenerates the strongest users' signal from the rake's first estimates,
subtracts it, despreads the residual with each user's own signal added back, and repeats
this once with the improved estimates. The cleaned residual goes back to the rake bank and
the second-stage soft symbols to the decoder. The block has 16 correlator lanes and ten
SRAMs, for up to eight users with four fingers per antenna each at spreading factors 16 to
128.

![Routed layout](doc/images/routed.png)

The routed layout (antenna buffers west, residual banks east, finger table and code RAM
north), drawn by `make picture` from the layout of commit
0a49b72, built by `make signoff` in a clean checkout.

## Targets and results

Stepping A, on the frozen RTL. Figures come from the runs named; runs/ has their records.
"Sign-off run 1" is the whole run of `make signoff` on a clean checkout of 0a49b72, and
"sign-off run 2" the same on 098a0ef (configuration changes only, same layout). "CI" is `bash .ci/run` (with an empty HOME) on a clean clone of d4fa28f,
which passed 17 of 17 steps in 13 minutes.

| target | specification | measured | run | state |
|---|---|---|---|---|
| window cycles at 16 lanes | at most 2,300 | 2,238 | sign-off run 1 (bench, workload) | met |
| window cycles | at most 3,840 | 2,238 | sign-off run 1 | met |
| bench, twelve runs | all pass | 12 of 12, and on the synthesized and final netlists from four starts each | sign-off run 1 (bench, gatesim) | met |
| line and branch coverage | 90% | 99.4% lines, 97.7% branches (four listed exclusions) | sign-off run 1; CI | met |
| mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), control 85% (17 of 20) | sign-off run 1; CI | met |
| cells | about 31,000 planned (size check 93,000 without buffers) | 136,114 (121,319 without buffers and ties) | sign-off run 1 (size) | open (signoff/pending) |
| utilization at start | 53% | 53.0% | `make layout-check` in sign-off run 1 | met |
| outline | 3:2 rectangle, fixed at freeze | 3039.36 x 2026.08 um, 6.158 mm2 (1.5001) | sign-off run 1 (placement) | met, frozen |
| setup and hold, func and shift, slow, typical and fast | no violation | setup +0.119 ns (func, slow), hold +0.055 ns (fast) | sign-off run 1 (slack) | met |
| clock insertion and skew, slow corner | 3.0 ns, 0.6 ns | 2.62 ns, 0.54 ns (derates in, no pessimism removal); fast 1.18 / 0.24 ns | `make clock-check` in sign-off run 1 | met |
| SRAM clock advance | at most 0.2 ns | every SRAM clock behind the registers' mean | `make clock-check` in sign-off run 1 | met |
| clock-tree slew, both modes | 1.5 ns | 0.215 ns worst (slow) | `make clock-check` in sign-off run 1 | met |
| max transition, capacitance, fanout | Liberty and 1.5 ns | no violation | sign-off run 1 (electrical) | met |
| hold buffers | under 8% of cell area | 1.13% (3,073 cells) | `make hold-share` in sign-off run 1 | met |
| routing on Metal1 to Metal5, antennas | clean | 0 router violations, 0 antenna violations, no open or short | sign-off run 1 (routing, antenna) | met |
| DRC, LVS | clean | pass (without the kit's extra rules and density rules) | sign-off run 1 (drc, lvs) | met, with the noted omissions |
| equivalence, final netlist | equal to the synthesized netlist and the RTL | equiv pass; rtl pass, with 119 of 67,236 points on random cycles and listed unpaired registers | sign-off run 2 | met |
| crossings | every crossing has its scheme | pass | sign-off run 1 | met |
| power, static IR drop | 3% per rail | 121.7 mW on the workload; drop 0.08% VDD, 0.09% VSS at the crossings of an assumed 180 um chip grid | sign-off run 2 (power, ir) | met, on the assumed grid |
| scan chains | 8 chains, flushed in shift mode | 8 chains (7 x 3,094 or 3,095 on clk, 59 on fe_clk) flushed | `make scan-shift` in sign-off run 1; CI on the placed netlist | met |
| control outputs after reset | never unknown | known after both resets, rst_n alone, fe_rst_n alone | `make gate-reset` in sign-off run 1; CI on the placed netlist | met |
| whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 passed, size open | sign-off run 2 | open |

## What is closed and what is open

Closed: the specification (the Voltri-PIC plan and interface), the reference model, the RTL,
frozen at 0a49b72 (see the plan, section RTL freeze), the testbench, both modes'
constraints, synthesis, scan, floorplan, placement, clock trees, routing, fill, the GDS with
the SRAMs' layouts, and a whole sign-off run in both modes with every check run (the second of two).

Open:
- The design is about 4.4 times the planned 31,000 cells and fails the sign-off's size check
  (signoff/pending). No lane count from 12 to 24 comes near the plan, and only 16 or more
  lanes can meet the throughput limit, so LANES stays 16 and the planned size is corrected
  (the plan, section Area and utilization).
- One listed miss: in stage 2 a symbol that runs past the window end is regenerated from the
  rake's estimate, so at SF 128 with a wide delay spread part of a finger's signal never uses
  a stage-1 estimate. `tb/run_known_miss.sh` holds the case `stage2_source` to its failure
  (the design review, R2-1).
- The clock trunk is the tree builder's own, not the designed trunk of the plan, and the code
  history is not placed as a group; the clock limits are met without them (the plan, section
  Clock tree).
- DRC ran without the kit's extra rules and its density rules, and the flow adds no metal
  fill. The drop figures rest on an assumed chip grid (the integration notes, section Power).
- The scan enable is buffered by the placer's electrical repair, up to 28 buffers deep, not by
  a balanced tree. Shift mode holds it still, so no check times it.
- Until a whole sign-off run gives SIGNOFF PASS, the design is not signed off.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the model's self-test and the check that the committed cases
equal the generator's output, the bench, coverage, mutants and the listed miss through the
sign-off command and the four-state simulator, then synthesis, equivalence with the RTL,
floorplan, placement, the floorplan and scan check, the scan flush and reset check on the
placed netlist (with their self-tests on broken copies), equivalence of the placed netlist,
and the sign-off's early check on the placed DEF. Each stage reruns only when its inputs'
content changes.

    make signoff

builds everything from synthesis to the GDS (about five minutes), runs the project's own
checks on the routed layout (clock insertion, skew and slew, hold-buffer share, the
floorplan, pin and scan check, the scan flush and the reset check with their self-tests),
and then the whole sign-off, `signoff run signoff/pic.toml` (about 45 minutes on 15 cores,
up to 35 GB). It fails if any of them fails. The sign-off's own verdict is the last line;
only SIGNOFF PASS signs the block off.

Required tools: the sign-off command `signoff`, OpenROAD, KLayout, Verilator, Yosys,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`, with the flow scripts in `$FLOW_HOME`, plus
the flow's synthesis, layout, simulation and equivalence tools, which tools/
names with their versions and steps. `make picture` also needs pngquant.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `pic`, package `pic_pkg` |
| tb/ | the self-checking testbench and the listed-miss script |
| model/ | the reference model and the generator of tests/cases/ |
| tests/cases/ | generated bench cases (samples, stimulus, expected outputs) |
| constraints/ | one SDC per mode |
| flow/ | floorplan, power grid, scan, placement, clock-tree and routing scripts |
| tools/ | the tool layer: make include, synthesis script, wrappers |
| scripts/ | the own checks (floorplan, clock tree, hold share, scan flush, reset), the feed points, the plan's schedule table |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | plan, interface, design review, integration notes |
| runs/ | the run table and the records of runs that decided something |
