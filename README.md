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

![Placed layout](doc/images/placed.png)

The placed layout (antenna buffers west, residual banks east, finger table and code RAM
north), drawn by `make picture` from the placement of commit 3b8ad35.

## Targets and results

Stepping A. Figures come from the runs named, on the commit given; runs/ has their records.
The runs on f0272fa are those of a CI run (`make ci`) on a clean clone, which passed 13 of
13 steps in about 16 minutes.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| window cycles at 16 lanes | at most 2,300 | 2,238 | bench `+test=workload`, f0272fa | met |
| window cycles | at most 3,840 | 2,238 | bench `+test=workload`, f0272fa | met |
| bench, twelve runs | all pass | 12 of 12 | `make bench` in CI, f0272fa | met |
| line and branch coverage | 90% | passed | `signoff run --only coverage`, working copy after 10d93f6 | met, not yet held in CI |
| mutants caught | 85% of 30, 70% of 20 in control | 80% (24 of 30), control passed | `make mutants` in CI, f0272fa | open (signoff/pending) |
| cells | about 31,000 planned (limit file: 62,000, size check 93,000 without buffers) | 136,124 (121,331 without buffers) | `make synth` in CI, f0272fa | open (signoff/pending) |
| utilization at start | 53% | 53.0% | `make floorplan-check` in CI, f0272fa | met |
| outline | 3:2 rectangle | 3039.36 x 2026.08 um (6.16 mm2) | `make floorplan-check` in CI, f0272fa | met, not frozen |
| placed setup WNS, slow corner, ideal clocks | no worse than -0.43 ns | +0.29 ns (TNS 0) | `make place` in CI, f0272fa | met |
| hold, fast and slow corner | no violation | +0.13 / +0.05 ns at global route after repair | `make cts`, 8fa8077 | met before routing |
| clock insertion and skew, slow corner | 3.0 ns, 0.6 ns | 2.59 ns, 0.67 ns (two SRAM clocks 0.26 ns early) | `make clock-check`, 8fa8077 | open |
| max transition | 1.5 ns | no violation after placement repair | `make place` in CI, f0272fa | met before routing |
| static IR drop | 3% per rail | not run | | open |
| hold buffers | under 8% of cell area | 0.44% | `make cts`, 8fa8077 | met before routing |
| routing, DRC, LVS | clean | not run | | open |
| equivalence, synthesized and placed netlists | equal to the RTL | equivalent | `make equiv`, `make equiv-place` in CI, f0272fa | met |
| sign-off early check on the placed DEF | sdc, constrained, exceptions | pass | `make early` in CI, f0272fa | met |
| crossings | every crossing has its scheme | pass on the placed layout | `signoff run --only crossings`, 3b8ad35 | met before routing |
| whole sign-off | SIGNOFF PASS | not run | | open |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the reference model, the RTL of
every unit at full size, the testbench with twelve passing runs, both modes' constraints,
synthesis, equivalence of the synthesized and placed netlists with the RTL, the floorplan,
power grid, scan insertion and placement, and the sign-off's early check on the placed
layout.

Open:
- The design is about 4.4 times the planned 31,000 cells and fails the sign-off's size check.
  No lane count from 12 to 24 comes near the plan, and only 16 or more lanes can meet the
  throughput limit, so LANES stays 16 and the planned size is corrected (doc/plan.rst, Area
  and utilization).
- One listed miss: in stage 2 a symbol that runs past the window end is regenerated from the
  rake's estimate, so at SF 128 with a wide delay spread part of a finger's signal never uses
  a stage-1 estimate. `tb/run_known_miss.sh` holds the case `stage2_source` to its failure
  (doc/design_review.rst, R2-1).
- The clock tree misses its skew limit at the slow corner on the latest placement
  (runs/cts_first.rst). Detailed routing, GDS and the whole sign-off in both modes are the
  next work. Until a whole sign-off run gives SIGNOFF PASS, the design is not signed off.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the model's self-test and the check that the committed cases
equal the generator's output, the bench, mutants and the listed miss through the sign-off
command and the four-state simulator, then synthesis, equivalence with the RTL,
floorplan, placement, the floorplan and scan check, equivalence of the placed netlist, and
the sign-off's early check on the placed DEF. Each stage reruns only when its inputs'
content changes. `make cts` and `make clock-check` go on past placement, outside CI. `make signoff` is not
available until the flow reaches GDS.

Required tools: the sign-off command `signoff`, OpenROAD, Verilator, Yosys, Python 3 and the
IHP SG13G2 kit in `$PDK_ROOT`, plus the flow's synthesis, layout, simulation and
equivalence tools, which tools/README.rst names with their versions and steps.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `pic`, package `pic_pkg` |
| tb/ | the self-checking testbench and the listed-miss script |
| model/ | the reference model and the generator of tests/cases/ |
| tests/cases/ | generated bench cases (samples, stimulus, expected outputs) |
| constraints/ | one SDC per mode |
| flow/ | floorplan, power grid, scan and placement scripts |
| tools/ | the tool layer: make include, synthesis script, wrappers |
| scripts/ | the floorplan check and the plan's schedule table |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | plan, interface, design review, integration notes |
| runs/ | the run table and the records of runs that decided something |
