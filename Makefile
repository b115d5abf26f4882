# Build of the pic block. Every stage runs again only when the content of its inputs changes.

include tools/tools.mk

# A recipe that pipes into tee fails with the command before it.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

.DEFAULT_GOAL := synth

TOP = pic
# The layout that a build makes: pic, the main design of both steppings, or pic_compact, the
# derivative in the smaller outline (LAYOUT=pic_compact), which reads its own settings over the
# main design's and builds in its own folder.
LAYOUT ?= pic
BUILD = build/$(LAYOUT)
STAMP = python3 tools/stamp.py
# SIGNOFF_FLAGS=--release gives the release bars to both steppings' whole sign-offs (make release)
SIGNOFF_FLAGS ?=
SIGNOFF = signoff run signoff/$(LAYOUT).toml

# the RTL in the order that design.json gives
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_HELPER = /opt/signoff/sdc.tcl

# what sets the layouts apart; the derivative is closed at stepping B's limits from its first layout
SDC_FUNC_pic = constraints/pic_func.sdc
SDC_SHIFT_pic = constraints/pic_shift.sdc
MAX_SLEW_pic = 1.5
MAX_SKEW_pic = 0.6
SDC_FUNC_pic_compact = constraints/pic_func_b.sdc
SDC_SHIFT_pic_compact = constraints/pic_shift_b.sdc
MAX_SLEW_pic_compact = 1.0
MAX_SKEW_pic_compact = 0.54
LAYOUT_SETTINGS_pic_compact = flow/settings_compact.tcl
PIN_TABLE_pic = flow/pins/pic.pins
PIN_TABLE_pic_compact = flow/pins/pic_compact.pins
SDC_FUNC = $(SDC_FUNC_$(LAYOUT))
SDC_SHIFT = $(SDC_SHIFT_$(LAYOUT))
MAX_SLEW = $(MAX_SLEW_$(LAYOUT))
MAX_SKEW = $(MAX_SKEW_$(LAYOUT))
PIN_TABLE = $(PIN_TABLE_$(LAYOUT))
export LAYOUT_SETTINGS = $(LAYOUT_SETTINGS_$(LAYOUT))
ifeq ($(SDC_FUNC),)
$(error no layout $(LAYOUT): give LAYOUT=pic or LAYOUT=pic_compact)
endif

# kit views
export PDK_ROOT ?= /opt/pdk
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS = RM_IHPSG13_2P_512x16 RM_IHPSG13_1P_512x32 RM_IHPSG13_1P_256x16 RM_IHPSG13_1P_64x64
SLOW_LIB = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_SLOW_LIBS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_c2_bm_bist_slow_1p08V_125C.lib)
MACRO_FAST_LIBS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_c2_bm_bist_fast_1p32V_m55C.lib)
# The sign-off reads the flow platform's technology LEF and its copy of the finger table's
# LEF, so the layout is made with the same views.
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
MACRO_LEFS = $(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM_LEF)/$(macro)_c2_bm_bist.lef) $(KIT)/sg13g2_sram/lef/$(macro)_c2_bm_bist.lef))

# each stage's own scripts
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/floorplan.py flow/settings.tcl $(LAYOUT_SETTINGS) $(PIN_TABLE) flow/scan_swap.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/place.tcl flow/settings.tcl $(LAYOUT_SETTINGS) $(PIN_TABLE) flow/history_fence.tcl flow/scan_stitch.tcl flow/control_trees.tcl
ROUTE_SCRIPTS = flow/route.tcl flow/settings.tcl $(LAYOUT_SETTINGS) flow/corners.tcl $(ROUTER_HOOKS)

# stage folders and results
SYNTH_DIR = $(BUILD)/synth
RTL_COPY = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))
NETLIST = $(SYNTH_DIR)/$(TOP).v
STAGES = $(SYNTH_DIR)/stages
FLOORPLAN_DIR = $(BUILD)/floorplan
FLOORPLAN_DB = $(FLOORPLAN_DIR)/floorplan.odb
PLACE_DIR = $(BUILD)/place
PLACED_DEF = $(PLACE_DIR)/placed.def
PLACED_NETLIST = $(PLACE_DIR)/$(TOP).v
EQUIV_DIR = $(BUILD)/equiv

# what the flow scripts read from the environment
export DESIGN_NAME = $(TOP)
export SYNTH_NETLIST = $(NETLIST)
export SDC_FUNC SDC_SHIFT FLOORPLAN_DB PLACED_DEF PLACED_NETLIST
export NUM_CORES = $(THREADS)
export TECH_LEF = $(PLATFORM_LEF)/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_LEF)/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export SLOW_LIB_FILES = $(SLOW_LIB) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(FAST_LIB) $(MACRO_FAST_LIBS)

.PHONY: cts-clock-check area-by-stage drop-report activity formal power-units synth floorplan place equiv equiv-place early bench fourstate model known-miss floorplan-check cts route gds clock-check control-trees correlate unit-picture unit-paths scan-shift gate-reset gatesim-self-test hold-share layout-check picture mutants coverage ci signoff

# Both layouts synthesize with stepping A's functional constraints, since the two limits in which
# stepping B differs (hold uncertainty, transition) are met in the layout.
SYNTH_SDC = constraints/pic_func.sdc

# Synthesis reads a copy of the RTL, which the equivalence check then proves against, so
# that an edit while the flow runs cannot set the two apart.
synth:
	@mkdir -p $(SYNTH_DIR)
	@$(STAMP) $(SYNTH_DIR)/stage.sha256 --name synth --word "$(SYNTH_VERSION)" \
	  --input tools/synth.tcl --input tools/unit_report.py --input $(SYNTH_SDC) --input $(SDC_HELPER) \
	  $(addprefix --input ,$(RTL_FILES)) --output $(NETLIST) --output $(SYNTH_DIR)/units.rst \
	  "rm -rf $(SYNTH_DIR)/rtl && mkdir -p $(SYNTH_DIR)/rtl && cp $(RTL_FILES) $(SYNTH_DIR)/rtl/ && \
	   $(SYNTH_RUN) $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_COPY) 2>&1 | tee $(SYNTH_DIR)/synth.log && \
	   $(SYNTH_HIERARCHY) $(RTL_COPY) >> $(SYNTH_DIR)/synth.log 2>&1 && \
	   python3 tools/unit_report.py --netlist $(NETLIST) --hierarchy $(SYNTH_DIR)/hierarchy.v \
	     $(addprefix --lib ,$(SLOW_LIB) $(MACRO_SLOW_LIBS)) --csv $(SYNTH_DIR)/units.csv --rst $(SYNTH_DIR)/units.rst"

floorplan: synth
	@mkdir -p $(FLOORPLAN_DIR)
	@$(STAMP) $(FLOORPLAN_DIR)/stage.sha256 --name floorplan --word "$(PNR_VERSION)" \
	  $(addprefix --input ,$(FLOORPLAN_SCRIPTS)) --input $(NETLIST) --input $(SDC_FUNC) --input $(SDC_SHIFT) \
	  $(addprefix --input ,$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)) \
	  --output $(FLOORPLAN_DB) \
	  "RESULTS_DIR=$(FLOORPLAN_DIR) $(PNR_RUN) $(FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl"

place: floorplan
	@mkdir -p $(PLACE_DIR)
	@$(STAMP) $(PLACE_DIR)/stage.sha256 --name place --word "$(PNR_VERSION)" \
	  $(addprefix --input ,$(PLACE_SCRIPTS)) --input $(FLOORPLAN_DB) --input $(SDC_FUNC) --input $(SDC_SHIFT) \
	  --output $(PLACED_DEF) --output $(PLACED_NETLIST) \
	  "RESULTS_DIR=$(PLACE_DIR) $(PNR_RUN) $(PLACE_DIR)/place.log flow/place.tcl"

equiv: synth
	@mkdir -p $(EQUIV_DIR)
	@$(STAMP) $(EQUIV_DIR)/synth.sha256 --name equiv --word "$(SYNTH_VERSION) $(EQUIV_VERSION)" \
	  --input $(EQUIV_SCRIPT) --input $(NETLIST) --input $(STAGES) --input $(SYNTH_DIR)/rtl \
	  "$(EQUIV_RUN) --netlist $(NETLIST) --hints $(STAGES) --job $(EQUIV_DIR)/synth \
	     --clock clk --clock fe_clk --wall 1800 $(RTL_COPY) 2>&1 | tee $(EQUIV_DIR)/synth.log"

# The placed netlist is proved equal to the synthesized one, which equiv proves equal to the
# RTL. It holds the scan chains, which the RTL lacks, so shift is held off and the scan
# outputs are compared in neither design.
equiv-place: place equiv
	@mkdir -p $(EQUIV_DIR)
	@$(STAMP) $(EQUIV_DIR)/place.sha256 --name equiv-place --word "$(EQUIV_VERSION)" \
	  --input $(EQUIV_SCRIPT) --input $(PLACED_NETLIST) --input $(NETLIST) \
	  "$(EQUIV_RUN) --golden $(NETLIST) --netlist $(PLACED_NETLIST) --job $(EQUIV_DIR)/place \
	     --clock clk --clock fe_clk --const scan_en=0 --remove-port scan_out --wall 1800 \
	     2>&1 | tee $(EQUIV_DIR)/place.log"

early: place
	$(SIGNOFF) --early $(PLACED_DEF)

bench:
	$(SIGNOFF) --only lock,design,bench

# The bench in the four-state simulator, with the kit's models of the SRAMs and the clock gate:
# no control output may be unknown after a reset.
SIM_DIR = $(BUILD)/fourstate
SIM_MODELS = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro)_c2_bm_bist.v) \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_TESTS = workload fe_reset core_reset resets

fourstate:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(RTL_FILES) $(SIM_MODELS) tb/pic_tb.sv > $(SIM_DIR)/files.f
	@for test in $(SIM_TESTS); do \
	  $(SIM_RUN) $(SIM_DIR)/files.f +test=$$test +period_ns=8.68 > $(SIM_DIR)/$$test.log 2>&1; \
	  if grep -q '^BENCH PASS' $(SIM_DIR)/$$test.log && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$$test.log; then \
	    echo "four-state $$test: pass"; else echo "four-state $$test: FAIL (see $(SIM_DIR)/$$test.log)"; exit 1; fi; \
	done

# Gate-level simulations of a layout's netlist, the placed one unless GATE_NETLIST is given: a scan
# flush through every chain in shift mode, and a four-state run in which no control output is unknown
# after each reset. Each is also run on broken copies of the netlist, where it must fail.
GATE_NETLIST ?= $(PLACED_NETLIST)
GATESIM_DIR = $(BUILD)/gatesim
GATESIM_ARGS = --simulator "$(GATE_SIM_RUN)" --models $(SIM_MODELS)

scan-shift:
	python3 scripts/scan_shift.py $(GATE_NETLIST) $(GATESIM_ARGS) --work $(GATESIM_DIR)/scan

gate-reset:
	python3 scripts/gate_reset_check.py $(GATE_NETLIST) $(GATESIM_ARGS) --work $(GATESIM_DIR)/reset

gatesim-self-test:
	python3 scripts/scan_shift.py $(GATE_NETLIST) $(GATESIM_ARGS) --work $(GATESIM_DIR)/scan_self_test --self-test
	python3 scripts/gate_reset_check.py $(GATE_NETLIST) $(GATESIM_ARGS) --work $(GATESIM_DIR)/reset_self_test --self-test

# the reference model's self-test, and the committed cases equal to what it generates
model:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# the listed miss of the design review stays a failure until the design changes
known-miss:
	sh tb/run_known_miss.sh

# the placed design against the floorplan and scan targets
floorplan-check: place
	python3 scripts/check_floorplan.py $(PLACED_DEF)

# clock trees, setup and hold repair at both corners, and a global route
CTS_DIR = $(BUILD)/cts

cts: place
	@mkdir -p $(CTS_DIR)
	@$(STAMP) $(CTS_DIR)/stage.sha256 --name cts --word "$(PNR_VERSION)" \
	  --input flow/cts.tcl --input $(CTS_HOOKS) --input flow/settings.tcl $(addprefix --input ,$(LAYOUT_SETTINGS)) --input flow/corners.tcl \
	  --input $(PLACED_DEF) --input $(SDC_FUNC) \
	  --output $(CTS_DIR)/grt.def \
	  "RESULTS_DIR=$(CTS_DIR) $(PNR_RUN) $(CTS_DIR)/cts.log flow/cts.tcl"

# detailed routing on Metal1 to Metal5, antenna repair, repair on extracted wires, and fill cells
ROUTE_DIR = $(BUILD)/route
ROUTED_DEF = $(ROUTE_DIR)/routed.def
ROUTED_NETLIST = $(ROUTE_DIR)/$(TOP).v
ROUTED_SPEF = $(ROUTE_DIR)/routed.spef
# the extraction with the sign-off's capacitance at the slow and fast corners
CORNER_SPEFS = $(ROUTE_DIR)/routed_slow.spef $(ROUTE_DIR)/routed_fast.spef

route: cts
	@mkdir -p $(ROUTE_DIR)
	@$(STAMP) $(ROUTE_DIR)/stage.sha256 --name route --word "$(PNR_VERSION)" \
	  $(addprefix --input ,$(ROUTE_SCRIPTS)) --input $(CTS_DIR)/grt.odb --input $(SDC_FUNC) \
	  --output $(ROUTED_DEF) --output $(ROUTED_NETLIST) --output $(ROUTED_SPEF) $(addprefix --output ,$(CORNER_SPEFS)) \
	  "CTS_DB=$(CTS_DIR)/grt.odb RESULTS_DIR=$(ROUTE_DIR) $(PNR_RUN) $(ROUTE_DIR)/route.log flow/route.tcl"

# The GDS: the routed DEF streamed by KLayout with the layouts of the kit's cells and SRAMs.
GDS = $(ROUTE_DIR)/$(TOP).gds
KLAYOUT_TECH = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
GDS_LAYER_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
# The kit's SRAM layouts hold some array edge and tap cells empty.
GDS_ALLOW_EMPTY = RM_IHPSG13_[12]P_BITKIT_16x2_.*
CELL_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro)_c2_bm_bist.gds)

gds: route
	@$(STAMP) $(ROUTE_DIR)/gds.sha256 --name gds --word "$(shell klayout -v)" \
	  --input $(ROUTED_DEF) $(addprefix --input ,$(CELL_GDS) $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)) \
	  --output $(GDS) \
	  "python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(ROUTE_DIR)/$(TOP).lyt \
	     --lef-files $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --reference-dir $(ROUTE_DIR) --map-files $(GDS_LAYER_MAP) && \
	   GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ROUTED_DEF) -rd in_files='$(CELL_GDS)' -rd seal_file= \
	     -rd out_file=$(GDS) -rd tech_file=$(ROUTE_DIR)/$(TOP).lyt -rd layer_map=$(GDS_LAYER_MAP) \
	     -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ROUTE_DIR)/gds.log"

# The same check on the tree stage's layout, with wires estimated from the placement, to judge a tree
# before routing.
cts-clock-check: cts
	python3 scripts/clock_check.py $(CTS_DIR)/grt.def --sdc $(SDC_FUNC) --other-sdc $(SDC_SHIFT) \
	  --max-slew $(MAX_SLEW) --max-skew $(MAX_SKEW) --sinks $(CTS_DIR)/clock_sinks | tee $(CTS_DIR)/clock_check.txt

# insertion delay and skew of clk, and the slew of every clock pin, at both corners on the routed
# wires' parasitics of each corner; the slews in both modes
clock-check: route
	python3 scripts/clock_check.py $(ROUTED_DEF) --spef $(CORNER_SPEFS) --sdc $(SDC_FUNC) --other-sdc $(SDC_SHIFT) \
	  --max-slew $(MAX_SLEW) --max-skew $(MAX_SKEW) --sinks $(ROUTE_DIR)/clock_sinks | tee $(ROUTE_DIR)/clock_check.txt

# insertion delay, skew and slew of the scan_en, test_mode and reset trees, at both corners in both modes
control-trees: route
	python3 scripts/control_trees.py $(ROUTED_DEF) --spef $(CORNER_SPEFS) --modes $(SDC_FUNC) $(SDC_SHIFT) \
	  --max-slew $(MAX_SLEW) | tee $(ROUTE_DIR)/control_trees.txt

# The flow's and the sign-off's readings of the routed layout side by side: the router's timer on one
# extraction and on the extraction per corner, and OpenSTA on the flow's and, after a sign-off run,
# on the sign-off's parasitics of each corner.
CORRELATION_DIR = $(ROUTE_DIR)/correlation
SIGNOFF_PARASITICS = build/signoff/$(LAYOUT)/parasitics
# The flow platform's copies of the Liberty files (an older revision of the cells' views), which
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
# the sign-off reads, and the kit's for the SRAM that the platform lacks
PLATFORM_MACRO_LIB = $(firstword $(wildcard $(PLATFORM_LIB)/$(1)_c2_bm_bist_$(2).lib) $(KIT)/sg13g2_sram/lib/$(1)_c2_bm_bist_$(2).lib)
PLATFORM_LIBS_slow = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(call PLATFORM_MACRO_LIB,$(macro),slow_1p08V_125C))
PLATFORM_LIBS_fast = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach macro,$(MACROS),$(call PLATFORM_MACRO_LIB,$(macro),fast_1p32V_m55C))

correlate: route
	@mkdir -p $(CORRELATION_DIR)
	RESULTS_DIR=$(CORRELATION_DIR) ROUTE_DB=$(ROUTE_DIR)/route.odb SDC=$(SDC_FUNC) SPEF=$(ROUTED_SPEF) \
	  $(if $(wildcard $(SIGNOFF_PARASITICS)/slow_*.spef),SIGNOFF_SPEF_SLOW=$(wildcard $(SIGNOFF_PARASITICS)/slow_*.spef) SIGNOFF_SPEF_FAST=$(wildcard $(SIGNOFF_PARASITICS)/fast_*.spef)) \
	  $(PNR_RUN) $(CORRELATION_DIR)/router.log flow/correlate.tcl > /dev/null
	@for corner in slow fast; do \
	  for source in flow signoff platform; do \
	    libs="$(SLOW_LIB_FILES)"; if [ $$corner = fast ]; then libs="$(FAST_LIB_FILES)"; fi; \
	    if [ $$source = platform ]; then libs="$(PLATFORM_LIBS_slow)"; if [ $$corner = fast ]; then libs="$(PLATFORM_LIBS_fast)"; fi; fi; \
	    spef=$(ROUTE_DIR)/routed_$$corner.spef; \
	    if [ $$source != flow ]; then spef=$$(ls $(SIGNOFF_PARASITICS)/$${corner}_*.spef 2>/dev/null | head -1); fi; \
	    if [ -z "$$spef" ]; then continue; fi; \
	    ROUTED_DEF=$(ROUTED_DEF) SDC=$(SDC_FUNC) CORNER_LIBS="$$libs" CORNER_SPEF=$$spef \
	      LABEL="OpenSTA, $$source, $$corner" \
	      openroad -no_init -no_splash -threads 4 -exit flow/correlate_sta.tcl > $(CORRELATION_DIR)/sta_$${source}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	@cat $(CORRELATION_DIR)/correlation.txt; grep -h '^ROW' $(CORRELATION_DIR)/sta_*.log | sed 's/^ROW //'

# the layout pictures of the README, the routed block drawn by OpenROAD
PICTURE_SUFFIX_pic =
PICTURE_SUFFIX_pic_compact = _compact
PICTURE_SUFFIX = $(PICTURE_SUFFIX_$(LAYOUT))

picture: route
	@mkdir -p doc/images
	DEF=$(ROUTED_DEF) PICTURE=doc/images/routed$(PICTURE_SUFFIX).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(ROUTE_DIR)/picture.log 2>&1
	pngquant --force --quality=40-70 --output doc/images/routed$(PICTURE_SUFFIX).png doc/images/routed$(PICTURE_SUFFIX).png

# the placed block coloured by unit, drawn by OpenROAD's viewer without a display
unit-picture: place
	@mkdir -p doc/images
	DEF=$(PLACED_DEF) PLAN=$(FLOORPLAN_DIR)/floorplan_plan.tcl PICTURE=$(PLACE_DIR)/placement_units.png \
	  UNIT_TABLE=$(PLACE_DIR)/units.txt QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit flow/unit_picture.tcl > $(PLACE_DIR)/unit_picture.log 2>&1
	pngquant --force --output doc/images/placement_units$(PICTURE_SUFFIX).png 16 $(PLACE_DIR)/placement_units.png

# the residual broadcast and the code history on the routed wires of each corner, under stepping B's
# functional constraints
unit-paths: route
	python3 scripts/unit_paths.py --def $(ROUTED_DEF) --spef $(ROUTE_DIR)/routed_slow.spef \
	  --sdc constraints/pic_func_b.sdc $(addprefix --lib ,$(SLOW_LIB_FILES)) --out $(BUILD)/unit_paths/slow
	python3 scripts/unit_paths.py --def $(ROUTED_DEF) --spef $(ROUTE_DIR)/routed_fast.spef \
	  --sdc constraints/pic_func_b.sdc $(addprefix --lib ,$(FAST_LIB_FILES)) --out $(BUILD)/unit_paths/fast

mutants:
	$(SIGNOFF) --only mutants -j 8 --out $(BUILD)/mutants

# The proof that mutant 20 of release 1.0 (lane context walk, 'walk_slot == s[0]' stuck at 1) changes
# no lane output, on the release's RTL by induction and by PDR, and on the working RTL, whose clock
# gates need the multiclock model, by PDR. Outside CI: each takes minutes.
FORMAL_DIR = $(BUILD)/formal

formal:
	python3 formal/mutant_walk.py --build $(FORMAL_DIR) --revision 8cd2485 --task prove
	python3 formal/mutant_walk.py --build $(FORMAL_DIR) --revision 8cd2485 --task pdr
	python3 formal/mutant_walk.py --build $(FORMAL_DIR) --revision work --task pdr

# Proofs that survivors 17, 102 and 110 of the RTL 1.1 draw change nothing that the rest of the
# block reads, and of the sequencer's and the lane's sides of their environments, each beside a
# self-test that must fail. Outside CI: about four minutes on four solvers.
.PHONY: formal-survivors

formal-survivors:
	python3 formal/survivors.py --build build/formal_survivors

# register load activity and clock-gate duty of the bench's workload run on the RTL
ACTIVITY_DIR = $(BUILD)/activity

activity:
	python3 scripts/load_activity.py --build $(ACTIVITY_DIR) --rst $(ACTIVITY_DIR)/activity.rst

# workload power by unit and register group, from the instance table of the last sign-off run
# (POWER_RUN=folder of another run, POWER_LABEL=its name)
POWER_RUN ?= build/signoff/$(LAYOUT)
POWER_LABEL ?= the sign-off run in $(POWER_RUN)

power-units:
	python3 scripts/power_by_unit.py --instances $(POWER_RUN)/power/instances.tsv --def $(ROUTED_DEF) \
	  --label "$(POWER_LABEL)" --rst $(BUILD)/power_units.rst

# Standard-cell area by stage against release 1.1's layout, whose figures this script gave on the
# DEFs of release 1.1's release run.
AREA_REFERENCE = --reference "entering placement" 2.457 --reference "after repair" 2.577 \
  --reference "after trees" 2.652 --reference "after routing" 2.656
SCAN_PAIRS = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2

area-by-stage: route
	python3 scripts/area_by_stage.py --stage "entering placement" $(FLOORPLAN_DIR)/floorplan.def \
	  --stage "after repair" $(PLACED_DEF) --stage "after trees" $(CTS_DIR)/grt.def --stage "after routing" $(ROUTED_DEF) \
	  $(AREA_REFERENCE) \
	  --lef $(SC_LEF) --scan-map $(SCAN_PAIRS) | tee $(ROUTE_DIR)/area_by_stage.txt

# the worst points of the static drop, with the current drawn around them, from the drop and power
# files of the last sign-off run (DROP_RUN=folder of another run, DROP_LABEL=its name)
DROP_RUN ?= build/signoff/$(LAYOUT)
DROP_LABEL ?= the sign-off run in $(DROP_RUN)

drop-report:
	python3 scripts/drop_report.py --run $(DROP_RUN) --def $(ROUTED_DEF) --label "$(DROP_LABEL)"

# line and branch coverage of the RTL by the bench, in CI from the RTL freeze on
coverage:
	$(SIGNOFF) --only coverage --out $(BUILD)/coverage

# The derivative is a level of its own: CI also places it, holds it to its floorplan and scan targets
# and runs the sign-off's early check on its placed layout. Stepping C's patches are applied to copies,
# its model, bench and coverage run on them, and STATUS.error is proved on them with the proof's
# self-test.
CI_STEPS = tools model bench coverage mutants model-c bench-c coverage-c status-proof-c status-proof-self-test-c fourstate known-miss synth finger-table-check finger-table-check-self-test equiv floorplan place floorplan-check pin-check-placed scan-shift gate-reset gatesim-self-test equiv-place early \
  compact-place compact-floorplan-check compact-pin-check-placed compact-early

compact-%:
	@$(MAKE) --no-print-directory LAYOUT=pic_compact $*

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The project's own checks on the routed layout, then the whole sign-off. Each own check runs even
# where an earlier one failed, and any failure fails the target.
SIGNOFF_CHECKS_pic = clock-check control-trees hold-share layout-check pin-check scan-shift gate-reset gatesim-self-test
SIGNOFF_CHECKS_pic_compact = signoff-compact-config-check $(SIGNOFF_CHECKS_pic)
SIGNOFF_CHECKS = $(SIGNOFF_CHECKS_$(LAYOUT))

hold-share: route
	python3 scripts/hold_share.py $(ROUTED_DEF) --lef $(SC_LEF) $(MACRO_LEFS)

layout-check: route
	python3 scripts/check_floorplan.py $(ROUTED_DEF) --floorplan-def $(FLOORPLAN_DIR)/floorplan.def

# Every signal pin of the layout at its pin table's position (the placed layout in CI, the routed
# one in the own checks), and the check seen to fail on a moved and a lost pin.
.PHONY: pin-check pin-check-placed
pin-check: route
	python3 scripts/pin_table.py $(ROUTED_DEF) --check $(PIN_TABLE)
	python3 scripts/pin_table.py $(ROUTED_DEF) --check $(PIN_TABLE) --self-test

pin-check-placed: place
	python3 scripts/pin_table.py $(PLACED_DEF) --check $(PIN_TABLE)
	python3 scripts/pin_table.py $(PLACED_DEF) --check $(PIN_TABLE) --self-test

.PHONY: own-checks
own-checks: gds
	@failed=0; \
	for step in $(SIGNOFF_CHECKS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step GATE_NETLIST=$(ROUTED_NETLIST); then \
	    echo "PASS $$step"; else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "$$failed own checks failed"; \
	test $$failed -eq 0

# The layout's own checks and sign-off, and for the main design then stepping B's (mk/signoff_b.mk)
# and stepping C's (mk/pic_c.mk), one whole sign-off at a time. SIGNOFF_STEPPINGS=a, b or c runs
# some of the main design's steppings, and SIGNOFF_OWN_CHECKS=0 leaves stepping A's own checks out
# where they have run already.
SIGNOFF_STEPPINGS_pic = a b c
SIGNOFF_STEPPINGS_pic_compact = a
SIGNOFF_STEPPINGS ?= $(SIGNOFF_STEPPINGS_$(LAYOUT))
SIGNOFF_OWN_CHECKS ?= 1

signoff: gds
	@failed=0; \
	if echo "$(SIGNOFF_STEPPINGS)" | grep -qw a; then \
	  if [ "$(SIGNOFF_OWN_CHECKS)" = 1 ]; then \
	    $(MAKE) --no-print-directory own-checks || failed=$$((failed + 1)); \
	  fi; \
	  echo "=== sign-off, $(LAYOUT)"; \
	  $(SIGNOFF) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	fi; \
	if echo "$(SIGNOFF_STEPPINGS)" | grep -qw b; then \
	  echo "=== stepping B"; \
	  $(MAKE) --no-print-directory signoff-b || failed=$$((failed + 1)); \
	fi; \
	if echo "$(SIGNOFF_STEPPINGS)" | grep -qw c; then \
	  echo "=== stepping C"; \
	  $(MAKE) --no-print-directory signoff-c || failed=$$((failed + 1)); \
	fi; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# The release: the three steppings of the main design and the derivative, each with its own checks
# and whole sign-off under the release bars, where nothing may be open, and the four routed layouts
# held to the release's hashes. The two layouts are built side by side, and the derivative's own
# checks run beside the main design's sign-offs, which run one at a time. While an item stays open
# in tb/pending the bars fail, and RELEASE_BARS= runs the same sign-offs without them.
RELEASED_LAYOUTS = runs/release_1_6_layouts.sha256
RELEASE_BARS ?= --release

.PHONY: release
release:
	@$(MAKE) --no-print-directory -j 2 gds compact-gds
	@failed=0; \
	mkdir -p build/pic_compact; \
	$(MAKE) --no-print-directory own-checks LAYOUT=pic_compact > build/pic_compact/own_checks.log 2>&1 & \
	compact_checks=$$!; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=$(RELEASE_BARS) || failed=$$((failed + 1)); \
	echo "=== derivative's own checks"; \
	wait $$compact_checks || failed=$$((failed + 1)); \
	cat build/pic_compact/own_checks.log; \
	$(MAKE) --no-print-directory signoff LAYOUT=pic_compact SIGNOFF_OWN_CHECKS=0 SIGNOFF_FLAGS=$(RELEASE_BARS) \
	  || failed=$$((failed + 1)); \
	echo "=== released routed layouts"; \
	sha256sum -c $(RELEASED_LAYOUTS) || failed=$$((failed + 1)); \
	echo "$$failed failed"; \
	test $$failed -eq 0

# stepping B and the hand-off views
include mk/eco.mk mk/signoff_b.mk mk/compact.mk mk/views.mk mk/equiv_release.mk mk/pic_c.mk mk/pic_c_bench.mk mk/finger_table_check.mk mk/window_sweep.mk
