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
north), drawn by `make picture` from the layout of commit 0a49b72, built by `make signoff`
in a clean checkout. The final layout (6695229) differs from it only in detail.

## Targets and results

Stepping A. Figures come from the runs named; runs/ has their records. "Sign-off run 3" is
`make signoff` on a clean checkout of 6695229, the final layout: the RTL after its one change
since the freeze, routed. Runs 1 and 2 were on the layout of the frozen RTL (0a49b72).
"CI" is `bash .ci/run` (with an empty HOME) on a clean clone of fd98f92, which passed 17
of 17 steps in 14 minutes.

| target | specification | measured | run | state |
|---|---|---|---|---|
| window cycles at 16 lanes | at most 2,300 | 2,238 | sign-off run 3 (bench, workload) | met |
| window cycles | at most 3,840 | 2,238 | sign-off run 3 | met |
| bench, twelve runs | all pass | 12 of 12, and on the synthesized and final netlists from four starts each | sign-off run 3 (bench, gatesim) | met |
| line and branch coverage | 90% | 99.4% lines, 97.7% branches (four listed exclusions) | sign-off run 3; CI | met |
| mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), control 90% (18 of 20) | sign-off run 3; CI | met |
| cells | about 31,000 planned (size check 93,000 without buffers) | 136,563 (121,711 without buffers and ties) | sign-off run 3 (size) | open (signoff/pending) |
| utilization at start | 53% | 53.0% | `make layout-check` in sign-off run 3 | met |
| outline | 3:2 rectangle, fixed at freeze | 3039.36 x 2026.08 um, 6.158 mm2 (1.5001) | sign-off run 3 (placement) | met, frozen |
| setup and hold, func and shift, slow, typical and fast | no violation | setup +0.156 ns (func, slow), hold +0.053 ns (fast) | sign-off run 3 (slack) | met |
| clock insertion and skew, slow corner | 3.0 ns, 0.6 ns | 2.49 ns, 0.44 ns (derates in, no pessimism removal); fast 1.13 / 0.21 ns | `make clock-check` in sign-off run 3 | met |
| SRAM clock advance | at most 0.2 ns | no SRAM clock more than 0.2 ns ahead of the registers' mean | `make clock-check` in sign-off run 3 | met |
| clock-tree slew, both modes | 1.5 ns | 0.157 ns worst (slow) | `make clock-check` in sign-off run 3 | met |
| max transition, capacitance, fanout | Liberty and 1.5 ns | 7 reset pins of the sample writer at up to 1.585 ns (slow) | sign-off run 3 (electrical) | open (signoff/pending) |
| hold buffers | under 8% of cell area | 0.48% | `make hold-share` in sign-off run 3 | met |
| routing on Metal1 to Metal5, antennas | clean | 0 router violations, 0 antenna violations, no open or short | sign-off run 3 (routing, antenna) | met |
| DRC, LVS | clean | pass (without the kit's extra rules and density rules) | sign-off run 3 (drc, lvs) | met, with the noted omissions |
| equivalence, final netlist | equal to the synthesized netlist and the RTL | equiv pass; rtl: 69 registers not paired (synthesized netlist proved equal to the RTL by the equivalence checker) | sign-off run 3; `make equiv` in CI | open (signoff/pending) |
| crossings | every crossing has its scheme | pass | sign-off run 3 | met |
| power, static IR drop | 3% per rail | 120.4 mW on the workload; drop 0.08% at the crossings of an assumed 180 um chip grid | sign-off run 3 (power, ir) | met, on the assumed grid |
| scan chains | 8 chains, flushed in shift mode | 8 chains (7 x 3,100 or 3,101 on clk, 59 on fe_clk) flushed | `make scan-shift` in sign-off run 3; CI on the placed netlist | met |
| control outputs after reset | never unknown | known after both resets, rst_n alone, fe_rst_n alone | `make gate-reset` in sign-off run 3; CI on the placed netlist | met |
| whole sign-off | SIGNOFF PASS | run 3: FAIL on rtl and electrical (both now pending), size open; run 2, on the frozen RTL's layout: OPEN, size only | sign-off runs 2 and 3 | open |

## What is closed and what is open

Closed: the specification (the Voltri-PIC plan and interface), the reference model, the RTL,
frozen at 0a49b72 and changed once since for two failing tests (see the plan, section RTL
freeze), the testbench, both modes'
constraints, synthesis, scan, floorplan, placement, clock trees, routing, fill, the GDS with
the SRAMs' layouts, and three whole sign-off runs in both modes, the last two with every check run.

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
- The final layout's slew on seven reset pins (1.585 ns against 1.5 ns) and the RTL
  comparison's 69 unpaired registers are listed in signoff/pending (sign-off run 3).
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
