# Hand-off views of each stepping, or of the compact derivative

# The router writes the abstract, the netlists and the timing models. OpenROAD extracts the
# parasitics, because the router's extraction gave 1.8% more net capacitance than the sign-off's
# OpenRCX (1,527.0 against 1,499.6 pF at nominal on stepping A).
VIEWS_RUN = openroad -no_init -no_splash -threads $(THREADS) -exit
VIEWS_VERSION := $(shell openroad -version 2>/dev/null)
VIEWS_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
VIEWS_MODES = func shift
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# The view sets of each layout: steppings A, B and C of the main design, and the derivative's one
# set, which is closed at stepping B's limits.
VIEWS_STEPPINGS_pic = a b c
VIEWS_STEPPINGS_pic_compact = compact
VIEWS_STEPPINGS = $(VIEWS_STEPPINGS_$(LAYOUT))

# Liberty files of each corner
TYP_LIB = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_TYP_LIBS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_c2_bm_bist_typ_1p20V_25C.lib)
VIEWS_LIBS_slow_1p08V_125C = $(SLOW_LIB_FILES)
VIEWS_LIBS_typ_1p20V_25C = $(TYP_LIB) $(MACRO_TYP_LIBS)
VIEWS_LIBS_fast_1p32V_m40C = $(FAST_LIB_FILES)

# stepping A: the routed layout
VIEWS_DEF_a ?= $(ROUTED_DEF)
VIEWS_GDS_a ?= $(GDS)
VIEWS_AFTER_a ?= gds
VIEWS_SDC_func_a = $(SDC_FUNC)
VIEWS_SDC_shift_a = $(SDC_SHIFT)
VIEWS_DIR_a = $(BUILD)/views
VIEWS_TITLE_a = Voltri-PIC stepping A

# Stepping B: the ECO's layout. To try its views before the ECO has run, give VIEWS_AFTER_b empty
# and VIEWS_SOURCE_b a folder with a routed.def and a pic.gds.
VIEWS_SOURCE_b ?= build/$(TOP)_b/eco
VIEWS_DEF_b ?= $(VIEWS_SOURCE_b)/routed.def
VIEWS_GDS_b ?= $(VIEWS_SOURCE_b)/$(TOP).gds
VIEWS_AFTER_b ?= gds-b
VIEWS_SDC_func_b = constraints/pic_func_b.sdc
VIEWS_SDC_shift_b = constraints/pic_shift_b.sdc
VIEWS_DIR_b = build/$(TOP)_b/views
VIEWS_TITLE_b = Voltri-PIC stepping B

# Stepping C: the metal-only ECO on stepping B's spares, at stepping B's limits and constraints. To
# try its views before its layout exists, give VIEWS_AFTER_c empty and VIEWS_SOURCE_c another
# stepping's folder, with VIEWS_DIR_c outside build/$(TOP)_c.
VIEWS_SOURCE_c ?= build/$(TOP)_c/eco
VIEWS_DEF_c ?= $(VIEWS_SOURCE_c)/routed.def
VIEWS_GDS_c ?= $(VIEWS_SOURCE_c)/$(TOP).gds
VIEWS_AFTER_c ?= gds-c
VIEWS_SDC_func_c = constraints/pic_func_b.sdc
VIEWS_SDC_shift_c = constraints/pic_shift_b.sdc
VIEWS_DIR_c = build/$(TOP)_c/views
VIEWS_TITLE_c = Voltri-PIC stepping C
VIEWS_DESIGN_c = eco/pic_c_design.json

# the compact derivative: its routed layout, in its own build folder (LAYOUT=pic_compact)
VIEWS_DEF_compact ?= $(ROUTED_DEF)
VIEWS_GDS_compact ?= $(GDS)
VIEWS_AFTER_compact ?= gds
VIEWS_SDC_func_compact = $(SDC_FUNC)
VIEWS_SDC_shift_compact = $(SDC_SHIFT)
VIEWS_DIR_compact = $(BUILD)/views
VIEWS_TITLE_compact = Voltri-PIC compact derivative

.PHONY: views views-check views-clock views-compare \
  $(foreach stepping,$(VIEWS_STEPPINGS),views-$(stepping) views-check-$(stepping) views-clock-$(stepping) views-compare-$(stepping))

views: $(foreach stepping,$(VIEWS_STEPPINGS),views-$(stepping))

views-check: $(foreach stepping,$(VIEWS_STEPPINGS),views-check-$(stepping))

# the clock figures of the integration notes: the clock check on each stepping's views' parasitics
views-clock: $(foreach stepping,$(VIEWS_STEPPINGS),views-clock-$(stepping))

# the timing models against flat timing of the routed layout, in every mode at every corner
views-compare: $(foreach stepping,$(VIEWS_STEPPINGS),views-compare-$(stepping))

VIEWS_MAX_SLEW_a = 1.5
VIEWS_MAX_SLEW_b = 1.0
VIEWS_MAX_SLEW_c = 1.0
VIEWS_MAX_SLEW_compact = $(MAX_SLEW)
VIEWS_MAX_SKEW_compact = $(MAX_SKEW)

# The rules of one stepping: $(call VIEWS_STEPPING_RULES,STEPPING)
define VIEWS_STEPPING_RULES
.PHONY: views-$(1)-layout views-$(1)-parasitics views-$(1)-constraints views-$(1)-gds

# abstract and netlists
views-$(1)-layout: $(VIEWS_AFTER_$(1))
	@mkdir -p $(VIEWS_DIR_$(1))/work
	@$$(STAMP) $(VIEWS_DIR_$(1))/work/layout.sha256 --name views-$(1)-layout --word "$$(PNR_VERSION)" \
	  $$(addprefix --input ,flow/views.tcl flow/settings.tcl $$(LAYOUT_SETTINGS) $(VIEWS_DEF_$(1)) $$(TECH_LEF) $$(SC_LEF) $$(MACRO_LEFS)) \
	  --output $(VIEWS_DIR_$(1))/$$(TOP).lef --output $(VIEWS_DIR_$(1))/$$(TOP).v --output $(VIEWS_DIR_$(1))/$$(TOP)_power.v \
	  "VIEWS_DEF=$(VIEWS_DEF_$(1)) VIEWS_DIR=$(VIEWS_DIR_$(1)) \
	     $$(PNR_RUN) $(VIEWS_DIR_$(1))/work/layout.log flow/views.tcl > /dev/null 2>&1 \
	     || { tail -20 $(VIEWS_DIR_$(1))/work/layout.log; exit 1; }"

# parasitics of every corner
views-$(1)-parasitics: $(VIEWS_AFTER_$(1))
	@mkdir -p $(VIEWS_DIR_$(1))/work
	@$$(STAMP) $(VIEWS_DIR_$(1))/work/parasitics.sha256 --name views-$(1)-parasitics --word "$$(VIEWS_VERSION)" \
	  $$(addprefix --input ,flow/views_parasitics.tcl flow/settings.tcl $$(LAYOUT_SETTINGS) $(VIEWS_DEF_$(1)) $$(TECH_LEF) $$(SC_LEF) $$(MACRO_LEFS) $$(VIEWS_RULES)) \
	  $$(foreach corner,$$(VIEWS_CORNERS),--output $(VIEWS_DIR_$(1))/$$(TOP)_$$(corner).spef) \
	  "VIEWS_DEF=$(VIEWS_DEF_$(1)) VIEWS_DIR=$(VIEWS_DIR_$(1)) VIEWS_WORK=$(VIEWS_DIR_$(1))/work \
	     $$(VIEWS_RUN) flow/views_parasitics.tcl > $(VIEWS_DIR_$(1))/work/parasitics.log 2>&1 \
	     || { tail -20 $(VIEWS_DIR_$(1))/work/parasitics.log; exit 1; }"

# Every constraint file, without its set_driving_cell lines, side by side so that a stepping-B file
# still finds the stepping-A file that it sources.
views-$(1)-constraints:
	@mkdir -p $(VIEWS_DIR_$(1))/work/constraints
	@for sdc in constraints/*.sdc; do \
	  sed '/^[[:space:]]*set_driving_cell/d' $$$$sdc > $(VIEWS_DIR_$(1))/work/constraints/$$$$(basename $$$$sdc); \
	done

views-$(1)-gds: $(VIEWS_AFTER_$(1))
	@mkdir -p $(VIEWS_DIR_$(1))/work
	@$$(STAMP) $(VIEWS_DIR_$(1))/work/gds.sha256 --name views-$(1)-gds --input $(VIEWS_GDS_$(1)) \
	  --output $(VIEWS_DIR_$(1))/$$(TOP).gds "cp $(VIEWS_GDS_$(1)) $(VIEWS_DIR_$(1))/$$(TOP).gds"

views-$(1): views-$(1)-gds views-$(1)-layout $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),views-$(1)-$(mode)-$(corner)))
	@$(foreach mode,$(VIEWS_MODES),cp $(VIEWS_DIR_$(1))/work/$$(TOP)_$(mode)_slow_1p08V_125C.sdc $(VIEWS_DIR_$(1))/$$(TOP)_$(mode).sdc &&) true
	@$$(MAKE) --no-print-directory views-check-$(1)

# insertion delay, skew and clock slew of each corner on the views' parasitics and the stepping's
# constraints
views-clock-$(1): views-$(1)-parasitics
	python3 scripts/clock_check.py $(VIEWS_DEF_$(1)) \
	  --spef $(VIEWS_DIR_$(1))/$$(TOP)_slow_1p08V_125C.spef $(VIEWS_DIR_$(1))/$$(TOP)_fast_1p32V_m40C.spef \
	  --sdc $(VIEWS_SDC_func_$(1)) --other-sdc $(VIEWS_SDC_shift_$(1)) --max-slew $(VIEWS_MAX_SLEW_$(1)) \
	  $(if $(VIEWS_MAX_SKEW_$(1)),--max-skew $(VIEWS_MAX_SKEW_$(1))) \
	  --sinks $(VIEWS_DIR_$(1))/work/clock_sinks | tee $(VIEWS_DIR_$(1))/work/clock_check.txt

# The views read back, held to the RTL's ports, and the check seen to fail on damaged copies. Stepping
# C is held to its patched copy of the RTL.
views-check-$(1):
	python3 scripts/check_views.py $(VIEWS_DIR_$(1)) --stepping $(1) --gds-source $(VIEWS_GDS_$(1)) \
	  $(addprefix --design ,$(VIEWS_DESIGN_$(1))) \
	  $$(addprefix --lef ,$$(TECH_LEF) $$(SC_LEF) $$(MACRO_LEFS)) --work $(VIEWS_DIR_$(1))/work/check
	python3 scripts/check_views.py $(VIEWS_DIR_$(1)) --stepping $(1) --gds-source $(VIEWS_GDS_$(1)) \
	  $(addprefix --design ,$(VIEWS_DESIGN_$(1))) \
	  $$(addprefix --lef ,$$(TECH_LEF) $$(SC_LEF) $$(MACRO_LEFS)) --work $(VIEWS_DIR_$(1))/work/self_test --self-test

# each mode's models at each corner against flat timing of the layout on the views' parasitics
views-compare-$(1):
	python3 scripts/model_timing_compare.py $(VIEWS_DIR_$(1)) --def $(VIEWS_DEF_$(1)) --stepping $(1) \
	  $$(addprefix --lef ,$$(TECH_LEF) $$(SC_LEF) $$(MACRO_LEFS)) $$(addprefix --mode ,$$(VIEWS_MODES)) \
	  $$(foreach corner,$$(VIEWS_CORNERS),--corner $$(corner) $$(addprefix --libs $$(corner):,$$(VIEWS_LIBS_$$(corner)))) \
	  --work $(VIEWS_DIR_$(1))/work/compare | tee $(VIEWS_DIR_$(1))/work/compare.txt
endef

# The timing model of one mode at one corner: $(call VIEWS_MODEL_RULE,STEPPING,MODE,CORNER)
define VIEWS_MODEL_RULE
.PHONY: views-$(1)-$(2)-$(3)

views-$(1)-$(2)-$(3): views-$(1)-parasitics views-$(1)-constraints
	@$$(STAMP) $(VIEWS_DIR_$(1))/work/$(2)_$(3).sha256 --name views-$(1)-$(2)-$(3) --word "$$(PNR_VERSION)" \
	  $$(addprefix --input ,flow/views_model.tcl flow/settings.tcl $$(LAYOUT_SETTINGS) $(VIEWS_DEF_$(1)) $$(TECH_LEF) $$(SC_LEF) $$(MACRO_LEFS)) \
	  $$(addprefix --input ,$$(VIEWS_LIBS_$(3)) $(VIEWS_DIR_$(1))/$$(TOP)_$(3).spef $$(wildcard constraints/*.sdc) $$(SDC_HELPER)) \
	  --output $(VIEWS_DIR_$(1))/$$(TOP)_$(2)_$(3).lib --output $(VIEWS_DIR_$(1))/work/$$(TOP)_$(2)_$(3).sdc \
	  "VIEWS_DEF=$(VIEWS_DEF_$(1)) VIEWS_DIR=$(VIEWS_DIR_$(1)) VIEWS_WORK=$(VIEWS_DIR_$(1))/work VIEWS_STEPPING=$(1) \
	   VIEWS_TITLE='$(VIEWS_TITLE_$(1))' VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_LIBS='$$(VIEWS_LIBS_$(3))' \
	   VIEWS_SDC=$(VIEWS_DIR_$(1))/work/constraints/$$(notdir $(VIEWS_SDC_$(2)_$(1))) \
	     $$(PNR_RUN) $(VIEWS_DIR_$(1))/work/$(2)_$(3).log flow/views_model.tcl > /dev/null 2>&1 \
	     || { tail -20 $(VIEWS_DIR_$(1))/work/$(2)_$(3).log; exit 1; }"
endef

$(foreach stepping,$(VIEWS_STEPPINGS),$(eval $(call VIEWS_STEPPING_RULES,$(stepping))))
$(foreach stepping,$(VIEWS_STEPPINGS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call VIEWS_MODEL_RULE,$(stepping),$(mode),$(corner))))))
