# Equivalence of the working RTL with the RTL of release 1.0

RELEASE_COMMIT = 8cd2485
EQUIV_RELEASE_DIR = $(BUILD)/equiv_release
EQUIV_RELEASE_THREADS = 4

.PHONY: equiv-release

# The golden side is the release's RTL, taken from git into the job, so nothing of it is kept
# twice in the tree. The revised side is the synthesized netlist of the working RTL, whose
# clock gates the check reads as kit cells. Scan enable is held at 0 to keep the gates' test
# enable shut, since the release's ungated registers have no such path.
equiv-release: synth
	@mkdir -p $(EQUIV_RELEASE_DIR)
	@$(STAMP) $(EQUIV_RELEASE_DIR)/stage.sha256 --name equiv-release \
	  --word "$(SYNTH_VERSION) $(EQUIV_VERSION) $(shell git rev-parse $(RELEASE_COMMIT))" \
	  --input $(EQUIV_SCRIPT) --input $(NETLIST) --input $(STAGES) --input $(SYNTH_DIR)/rtl \
	  "$(EQUIV_RUN) --threads $(EQUIV_RELEASE_THREADS) --golden-commit $(RELEASE_COMMIT) \
	     --netlist $(NETLIST) --hints $(STAGES) --job $(EQUIV_RELEASE_DIR)/job \
	     --clock clk --clock fe_clk --const scan_en=0 --wall 1800 2>&1 | tee $(EQUIV_RELEASE_DIR)/equiv_release.log"

# Each module that gained clock gates, synthesized alone from the working RTL and proved
# against the release's RTL of the same module register by register. The gates count as the
# load enables of their registers. The test enable is a new input, so the check holds it at 0
# and adds it to the release's module as an input that nothing reads.
EQUIV_UNITS = pic_lane pic_sequencer pic_symbol_unit
EQUIV_UNITS_DIR = $(EQUIV_RELEASE_DIR)/units
EQUIV_UNIT_RESET_pic_lane = rst_n
EQUIV_UNIT_RESET_pic_sequencer = rst_n
EQUIV_UNIT_RESET_pic_symbol_unit = core_rst_n

# Synthesis drops 25 register bits of the symbol unit that nothing needs (the low bits of the
# chip bounds and of the weighting products), which the release's logic still reads. They are
# dropped from the release's module too and read there as x, which may take any value, so the
# pass also proves that they are of no effect.
EQUIV_UNIT_FLAGS_pic_symbol_unit = --cut-unread

.PHONY: equiv-release-units $(addprefix equiv-release-unit-,$(EQUIV_UNITS))

equiv-release-units: $(addprefix equiv-release-unit-,$(EQUIV_UNITS))

$(addprefix equiv-release-unit-,$(EQUIV_UNITS)): equiv-release-unit-%:
	@mkdir -p $(EQUIV_UNITS_DIR)/$*
	@$(STAMP) $(EQUIV_UNITS_DIR)/$*/stage.sha256 --name equiv-release-unit-$* \
	  --word "$(SYNTH_VERSION) $(EQUIV_VERSION) $(shell git rev-parse $(RELEASE_COMMIT))" \
	  --input $(EQUIV_SCRIPT) --input tools/synth.tcl --input design.json $(addprefix --input ,$(RTL_FILES)) \
	  "$(EQUIV_RUN) --threads $(EQUIV_RELEASE_THREADS) --golden-commit $(RELEASE_COMMIT) \
	     --module $* --reset $(EQUIV_UNIT_RESET_$*) $(EQUIV_UNIT_FLAGS_$*) --tie test_enable=0 --gates-as-enables \
	     --job $(EQUIV_UNITS_DIR)/$*/job --clock clk --wall 1800 $(RTL_FILES) \
	     2>&1 | tee $(EQUIV_UNITS_DIR)/$*/equiv.log"
