# Stepping C: the metal-only change on stepping B's spare cells

SIGNOFF_C_CONFIG = signoff/pic_c.toml
SIGNOFF_C_BUILD = build/pic_c
# stepping A's tables that stepping C does not copy: its own files, modes and design file
SIGNOFF_C_SKIPPED = files,mode,retimed,design

.PHONY: signoff-c-config signoff-c-config-check

# Stepping C's configuration repeats stepping A's settings between its copy markers, as stepping B's
# does, and includes its own locked limits.
signoff-c-config:
	python3 -c "$$SIGNOFF_B_CONFIG_SCRIPT" signoff/$(TOP).toml signoff/$(TOP).limits.toml $(SIGNOFF_C_CONFIG) \
	  $(SIGNOFF_C_CONFIG) - $(SIGNOFF_C_SKIPPED)
	signoff validate $(SIGNOFF_C_CONFIG)

signoff-c-config-check:
	@mkdir -p $(SIGNOFF_C_BUILD)/config
	@python3 -c "$$SIGNOFF_B_CONFIG_SCRIPT" signoff/$(TOP).toml signoff/$(TOP).limits.toml $(SIGNOFF_C_CONFIG) \
	  $(SIGNOFF_C_BUILD)/config/$(notdir $(SIGNOFF_C_CONFIG)) - $(SIGNOFF_C_SKIPPED)
	@diff -u $(SIGNOFF_C_CONFIG) $(SIGNOFF_C_BUILD)/config/$(notdir $(SIGNOFF_C_CONFIG)) || \
	 { echo "stepping C's configuration is behind stepping A's: run make signoff-c-config"; exit 1; }

# Synthesis of the patched RTL, which the sign-off's equivalence takes as stepping C's netlist
SYNTH_C_DIR = $(SIGNOFF_C_BUILD)/synth
SYNTH_C_NETLIST = $(SYNTH_C_DIR)/$(TOP).v
SYNTH_C_RTL = $(addprefix $(SYNTH_C_DIR)/rtl/,$(notdir $(RTL_FILES)))
EQUIV_C_DIR = $(SIGNOFF_C_BUILD)/equiv
# Proofs run on four threads; the router's runs keep the layout's thread count.
EQUIV_C_RUN = $(EQUIV_RUN) --threads 4

.PHONY: synth-c equiv-c eco-c gds-c eco-c-layers eco-c-layers-self-test eco-c-paths clock-check-c scan-shift-c gate-reset-c \
  gatesim-self-test-c eco-check-c eco-check-self-test-c equiv-eco-c signoff-c-trial own-checks-c

synth-c: pic-c-rtl
	@mkdir -p $(SYNTH_C_DIR)
	@$(STAMP) $(SYNTH_C_DIR)/stage.sha256 --name synth-c --word "$(SYNTH_VERSION)" \
	  --input tools/synth.tcl --input $(SYNTH_SDC) --input $(SDC_HELPER) $(addprefix --input ,$(PIC_C_RTL)) \
	  --output $(SYNTH_C_NETLIST) \
	  "rm -rf $(SYNTH_C_DIR)/rtl && mkdir -p $(SYNTH_C_DIR)/rtl && cp $(PIC_C_RTL) $(SYNTH_C_DIR)/rtl/ && \
	   $(SYNTH_RUN) $(SYNTH_C_DIR) $(SYNTH_SDC) $(SYNTH_C_RTL) 2>&1 | tee $(SYNTH_C_DIR)/synth.log"

equiv-c: synth-c
	@mkdir -p $(EQUIV_C_DIR)
	@$(STAMP) $(EQUIV_C_DIR)/synth.sha256 --name equiv-c --word "$(SYNTH_VERSION) $(EQUIV_VERSION)" \
	  --input $(EQUIV_SCRIPT) --input $(SYNTH_C_NETLIST) --input $(SYNTH_C_DIR)/stages --input $(SYNTH_C_DIR)/rtl \
	  "$(EQUIV_C_RUN) --netlist $(SYNTH_C_NETLIST) --hints $(SYNTH_C_DIR)/stages --job $(EQUIV_C_DIR)/synth \
	     --clock clk --clock fe_clk --wall 1800 $(SYNTH_C_RTL) 2>&1 | tee $(EQUIV_C_DIR)/synth.log"

# The metal-only ECO on stepping B's routed database with the spares: the patch found between the
# two netlists, mapped onto the nearest free spares and connected (eco_c.tcl), the changed nets
# routed on Metal1 to Metal4 with every other wire held (eco_c_route.py and eco_c_route.tcl), and
# the spliced layout checked and extracted, and written only where no pin is over its transition
# or capacitance limit (eco_c_final.tcl).
ECO_C_DIR = $(SIGNOFF_C_BUILD)/eco
ECO_C_DB = $(ECO_C_DIR)/eco.odb
ECO_C_DEF = $(ECO_C_DIR)/routed.def
ECO_C_NETLIST = $(ECO_C_DIR)/$(TOP).v
ECO_C_SPEF = $(ECO_C_DIR)/routed.spef
ECO_C_CORNER_SPEFS = $(ECO_C_DIR)/$(TOP)_slow.spef $(ECO_C_DIR)/$(TOP)_fast.spef
ECO_C_GDS = $(ECO_C_DIR)/$(TOP).gds
ECO_C_SCRIPTS = flow/eco_c.tcl flow/eco_c_route.tcl flow/eco_c_final.tcl flow/settings.tcl flow/corners.tcl \
  flow/eco_report.tcl scripts/eco_c_patch.py scripts/eco_c_netlist.py scripts/eco_c_route.py $(ECO_HOOKS)
ECO_C_LEFS = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

eco-c: eco synth-c
	@mkdir -p $(ECO_C_DIR)/reports $(ECO_C_DIR)/edit $(ECO_C_DIR)/route
	@$(STAMP) $(ECO_C_DIR)/stage.sha256 --name eco-c --word "$(PNR_VERSION)" \
	  $(addprefix --input ,$(ECO_C_SCRIPTS)) --input $(SYNTH_C_NETLIST) \
	  $(addprefix --input ,$(ECO_DB) $(ECO_DEF) $(ECO_NETLIST) $(ECO_DIR)/$(TOP)_slow.spef $(SDC_FUNC_B) $(SLOW_LIB_FILES) $(ECO_C_LEFS)) \
	  $(addprefix --output ,$(ECO_C_DB) $(ECO_C_DEF) $(ECO_C_NETLIST) $(ECO_C_SPEF) $(ECO_C_CORNER_SPEFS)) \
	  "python3 scripts/eco_c_patch.py --synth $(SYNTH_C_NETLIST) --base $(ECO_NETLIST) --def $(ECO_DEF) --liberty $(SLOW_LIB) \
	     --patch $(ECO_C_DIR)/edit/patch.tcl --report $(ECO_C_DIR)/reports/patch.txt && \
	   python3 scripts/eco_c_route.py access $(ECO_DEF) --lef $(ECO_C_LEFS) --out $(ECO_C_DIR)/edit/spare_access.tsv && \
	   ECO_START_DB=$(ECO_DB) ECO_START_SPEF=$(ECO_DIR)/$(TOP)_slow.spef ECO_PATCH=$(ECO_C_DIR)/edit/patch.tcl \
	     SPARE_ACCESS=$(ECO_C_DIR)/edit/spare_access.tsv \
	     SDC_FUNC_B=$(SDC_FUNC_B) RESULTS_DIR=$(ECO_C_DIR)/edit $(PNR_RUN) $(ECO_C_DIR)/edit/eco_c.log flow/eco_c.tcl && \
	   python3 scripts/eco_c_route.py prepare $(ECO_C_DIR)/edit/edited.def --changes $(ECO_C_DIR)/edit/changed_nets.tsv \
	     --lef $(ECO_C_LEFS) --scratch $(ECO_C_DIR)/route/scratch.def --nets $(ECO_C_DIR)/route/nets.txt \
	     --record $(ECO_C_DIR)/route/record.json > $(ECO_C_DIR)/reports/route_prepare.txt && \
	   SCRATCH_DEF=$(ECO_C_DIR)/route/scratch.def ROUTE_NETS=$(ECO_C_DIR)/route/nets.txt ECO_HOOKS=$(ECO_HOOKS) \
	     RESULTS_DIR=$(ECO_C_DIR)/route $(PNR_RUN) $(ECO_C_DIR)/route/route.log flow/eco_c_route.tcl && \
	   python3 scripts/eco_c_route.py splice $(ECO_C_DIR)/edit/edited.def --routed $(ECO_C_DIR)/route/scratch_routed.def \
	     --record $(ECO_C_DIR)/route/record.json --lef $(ECO_C_LEFS) --out $(ECO_C_DIR)/route/spliced.def \
	     --mendable $(ECO_C_DIR)/route/mendable.txt && \
	   SPLICED_DEF=$(ECO_C_DIR)/route/spliced.def MENDABLE_NETS=$(ECO_C_DIR)/route/mendable.txt ECO_HOOKS=$(ECO_HOOKS) RESULTS_DIR=$(ECO_C_DIR) \
	     SDC_FUNC_B=$(SDC_FUNC_B) CHANGED_NETS=$(ECO_C_DIR)/edit/changed_nets.tsv \
	     $(PNR_RUN) $(ECO_C_DIR)/eco_c_final.log flow/eco_c_final.tcl && \
	   cat $(ECO_C_DIR)/reports/patch.txt $(ECO_C_DIR)/edit/reports/choices.rpt $(ECO_C_DIR)/reports/final_checks.rpt"

# The final stage's limit check seen to fail: the same stage on stepping C's spliced layout, with the
# transition limit lowered to 0.5 ns, must stop on pins over the limit and write no layout.
ECO_C_LIMITS_TEST = $(SIGNOFF_C_BUILD)/eco_limits_self_test

.PHONY: eco-c-limits-self-test
eco-c-limits-self-test: eco-c
	@rm -rf $(ECO_C_LIMITS_TEST) && mkdir -p $(ECO_C_LIMITS_TEST)
	@printf 'source %s\nset_max_transition 0.5 [current_design]\n' $(abspath $(SDC_FUNC_B)) > $(ECO_C_LIMITS_TEST)/strict.sdc
	@if SPLICED_DEF=$(ECO_C_DIR)/route/spliced.def MENDABLE_NETS=$(ECO_C_DIR)/route/mendable.txt ECO_HOOKS=$(ECO_HOOKS) \
	     SDC_FUNC_B=$(ECO_C_LIMITS_TEST)/strict.sdc CHANGED_NETS=$(ECO_C_DIR)/edit/changed_nets.tsv RESULTS_DIR=$(ECO_C_LIMITS_TEST) \
	     $(PNR_RUN) $(ECO_C_LIMITS_TEST)/eco_c_final.log flow/eco_c_final.tcl > $(ECO_C_LIMITS_TEST)/run.txt 2>&1; then \
	   echo "FAIL: the final stage passed a layout with a 0.5 ns transition limit"; exit 1; \
	 fi; \
	 grep -q 'pins over their transition or capacitance limit; no layout written' $(ECO_C_LIMITS_TEST)/run.txt || \
	   { echo "FAIL: the final stage stopped for another reason"; tail -5 $(ECO_C_LIMITS_TEST)/run.txt; exit 1; }; \
	 test ! -e $(ECO_C_LIMITS_TEST)/routed.def || { echo "FAIL: a layout was written"; exit 1; }; \
	 echo "PASS: the final stage stopped: $$(grep 'transition and capacitance violations' $(ECO_C_LIMITS_TEST)/reports/final_checks.rpt), no layout written"

# the GDS of stepping C's layout, streamed as stepping B's
gds-c: eco-c
	@$(STAMP) $(ECO_C_DIR)/gds.sha256 --name gds-c --word "$(shell klayout -v)" \
	  --input $(ECO_C_DEF) $(addprefix --input ,$(CELL_GDS) $(ECO_C_LEFS)) \
	  --output $(ECO_C_GDS) \
	  "python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(ECO_C_DIR)/$(TOP).lyt \
	     --lef-files $(ECO_C_LEFS) --reference-dir $(ECO_C_DIR) --map-files $(GDS_LAYER_MAP) && \
	   GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO_C_DEF) -rd in_files='$(CELL_GDS)' -rd seal_file= \
	     -rd out_file=$(ECO_C_GDS) -rd tech_file=$(ECO_C_DIR)/$(TOP).lyt -rd layer_map=$(GDS_LAYER_MAP) \
	     -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_C_DIR)/gds.log"

# the picture of stepping C's change in the README, drawn by OpenROAD's viewer without a display
.PHONY: picture-c
picture-c: eco-c
	@mkdir -p doc/images
	DEF=$(ECO_C_DEF) CHANGED_NETS=$(ECO_C_DIR)/edit/changed_nets.tsv CHOICES=$(ECO_C_DIR)/edit/reports/choices.rpt \
	  PICTURE=$(ECO_C_DIR)/eco_c.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit flow/eco_c_picture.tcl > $(ECO_C_DIR)/picture.log 2>&1
	pngquant --force --output doc/images/eco_c.png 16 $(ECO_C_DIR)/eco_c.png

# Cells, fill and wires against stepping B's layout by mask layer: no cell may change, and the
# layers above Metal4 are held, seven masks at most.
ECO_C_HELD_LAYERS = Via4 Metal5 TopVia1 TopMetal1

eco-c-layers: eco-c
	python3 scripts/eco_c_layers.py $(ECO_DEF) $(ECO_C_DEF) --lef $(TECH_LEF) --frozen $(ECO_C_HELD_LAYERS) \
	  | tee $(ECO_C_DIR)/reports/layers.txt

eco-c-layers-self-test: eco-c
	python3 scripts/eco_c_layers.py $(ECO_DEF) $(ECO_C_DEF) --lef $(TECH_LEF) --frozen $(ECO_C_HELD_LAYERS) --self-test

# Stepping C's own checks, as stepping B's, on its layout and netlist
clock-check-c: eco-c
	python3 scripts/clock_check.py $(ECO_C_DEF) --spef $(ECO_C_CORNER_SPEFS) --sdc $(SDC_FUNC_B) --other-sdc $(SDC_SHIFT_B) \
	  --max-slew 1.0 --max-skew 0.6 --max-insertion 3.0 --sinks $(ECO_C_DIR)/clock_sinks | tee $(ECO_C_DIR)/clock_check.txt

ECO_C_GATESIM = GATE_NETLIST=$(ECO_C_NETLIST) GATESIM_DIR=$(SIGNOFF_C_BUILD)/gatesim

scan-shift-c: eco-c
	$(MAKE) --no-print-directory scan-shift $(ECO_C_GATESIM)

# The reset bench is the patched copy (eco/pic_c_gate_bench.patch), which expects ID[15:8] = 0x02; its
# reads after each release, STATUS included, must be known.
PIC_C_GATE_BENCH = $(PIC_C_SRC)/tb/gate/gate_reset_bench.sv

gate-reset-c: eco-c pic-c-sources
	python3 scripts/gate_reset_check.py $(ECO_C_NETLIST) $(GATESIM_ARGS) --bench $(PIC_C_GATE_BENCH) \
	  --work $(SIGNOFF_C_BUILD)/gatesim/reset

gatesim-self-test-c: eco-c pic-c-sources
	python3 scripts/scan_shift.py $(ECO_C_NETLIST) $(GATESIM_ARGS) --work $(SIGNOFF_C_BUILD)/gatesim/scan_self_test --self-test
	python3 scripts/gate_reset_check.py $(ECO_C_NETLIST) $(GATESIM_ARGS) --bench $(PIC_C_GATE_BENCH) \
	  --work $(SIGNOFF_C_BUILD)/gatesim/reset_self_test --self-test

# moved instances, hold cells, setup at both corners and the clock tree against stepping B's layout.
# The spare flip-flop that the ECO chose as the new register (its choices.tsv) is the only spare of
# stepping B whose clock may leave its tie cell.
ECO_C_CHECK_ARGS = $(ECO_C_DEF) --start-def $(ECO_DEF) --spef $(ECO_C_SPEF) --start-spef $(ECO_SPEF) \
  --sdc $(SDC_FUNC_B) $(SDC_SHIFT_B) --max-moved 0 --threads 4 \
  --new-register $(shell awk '$$1 == "register" {print $$2}' $(ECO_C_DIR)/edit/choices.tsv 2>/dev/null)

eco-check-c: eco-c
	python3 scripts/eco_check.py $(ECO_C_CHECK_ARGS) --work $(SIGNOFF_C_BUILD)/eco_check --report $(SIGNOFF_C_BUILD)/eco_check.txt

eco-check-self-test-c: eco-c
	python3 scripts/eco_check.py $(ECO_C_CHECK_ARGS) --work $(SIGNOFF_C_BUILD)/eco_check_self_test --self-test \
	  --report $(SIGNOFF_C_BUILD)/eco_check_self_test.txt

# Stepping C's netlist against the patched RTL's, as equiv-place: the scan chains, which synthesis
# lacks, are held off, and the scan outputs compared in neither.
equiv-eco-c: eco-c synth-c
	@mkdir -p $(EQUIV_C_DIR)
	@$(STAMP) $(EQUIV_C_DIR)/eco.sha256 --name equiv-eco-c --word "$(EQUIV_VERSION)" \
	  --input $(EQUIV_SCRIPT) --input $(ECO_C_NETLIST) --input $(SYNTH_C_NETLIST) \
	  "$(EQUIV_C_RUN) --golden $(SYNTH_C_NETLIST) --netlist $(ECO_C_NETLIST) --job $(EQUIV_C_DIR)/eco \
	     --clock clk --clock fe_clk --const scan_en=0 --remove-port scan_out --wall 1800 \
	     2>&1 | tee $(EQUIV_C_DIR)/eco.log"

# the groups of the sign-off that judge the layout, one at a time, in a folder of their own
SIGNOFF_C_TRIAL = build/pic_c_trial
SIGNOFF_C_TRIAL_GROUPS = frozen equiv slack electrical clocks routing

signoff-c-trial: eco-c
	@failed=0; \
	for group in $(SIGNOFF_C_TRIAL_GROUPS); do \
	  signoff run $(SIGNOFF_C_CONFIG) --only $$group --out $(SIGNOFF_C_TRIAL)/$$group || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# slack of the changed paths, and of the scan hop in shift mode, before and after
eco-c-paths: eco-c
	python3 scripts/eco_c_paths.py --choices $(ECO_C_DIR)/edit/choices.tsv --before $(ECO_DEF) $(ECO_CORNER_SPEFS) \
	  --after $(ECO_C_DEF) $(ECO_C_CORNER_SPEFS) --sdc $(SDC_FUNC_B) $(SDC_SHIFT_B) --report $(ECO_C_DIR)/reports/paths.md

# Stepping C's own checks; each runs even where an earlier one failed, and any failure fails the target.
SIGNOFF_C_CHECKS = signoff-c-config-check eco-c-limits-self-test eco-c-layers eco-c-layers-self-test clock-check-c eco-check-c \
  eco-check-self-test-c spare-check-c spare-check-self-test-c equiv-eco-c scan-shift-c gate-reset-c \
  gatesim-self-test-c eco-c-paths status-proof-c status-proof-self-test-c

own-checks-c: gds-c
	@failed=0; \
	for step in $(SIGNOFF_C_CHECKS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "PASS $$step"; else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "$$failed own checks of stepping C failed"; \
	test $$failed -eq 0

# Stepping C's own checks, then its whole sign-off; any failure fails the target.
.PHONY: signoff-c
signoff-c: gds-c
	@failed=0; \
	$(MAKE) --no-print-directory own-checks-c || failed=$$((failed + 1)); \
	echo "=== sign-off"; \
	signoff run $(SIGNOFF_C_CONFIG) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	echo "$$failed failed"; \
	test $$failed -eq 0

# The spares of stepping C: stepping B's check, with the spares that the ECO's record names as used
# (each input driven and an output loaded), and every other spare still tied with its outputs open
ECO_C_USED_SPARES = $(shell grep -oE '(on|repeater|spare) spare_c[0-9]+_[a-z0-9]+_[0-9]+' \
  $(ECO_C_DIR)/edit/reports/choices.rpt 2>/dev/null | awk '{print $$2}' | sort -u)

.PHONY: spare-check-c spare-check-self-test-c
spare-check-c: eco-c
	python3 scripts/check_spares.py $(ECO_C_DEF) $(addprefix --used ,$(ECO_C_USED_SPARES)) \
	  --report $(SIGNOFF_C_BUILD)/spare_check.txt

spare-check-self-test-c: eco-c
	python3 scripts/check_spares.py $(ECO_C_DEF) $(addprefix --used ,$(ECO_C_USED_SPARES)) --self-test \
	  --work $(SIGNOFF_C_BUILD)/spare_check_self_test --report $(SIGNOFF_C_BUILD)/spare_check_self_test.txt
