# Stepping B: the ECO on the routed stepping-A database

ECO_DIR = build/$(TOP)_b/eco
ECO_DB = $(ECO_DIR)/eco.odb
ECO_DEF = $(ECO_DIR)/routed.def
ECO_NETLIST = $(ECO_DIR)/$(TOP).v
ECO_SPEF = $(ECO_DIR)/routed.spef
ECO_CORNER_SPEFS = $(ECO_DIR)/$(TOP)_slow.spef $(ECO_DIR)/$(TOP)_fast.spef
ECO_GDS = $(ECO_DIR)/$(TOP).gds
ROUTED_DB = $(ROUTE_DIR)/route.odb
SDC_FUNC_B = constraints/pic_func_b.sdc
SDC_SHIFT_B = constraints/pic_shift_b.sdc
ECO_HOOKS = tools/eco_hooks.tcl
ECO_SCRIPTS = flow/eco.tcl flow/spares.tcl flow/eco_report.tcl flow/corners.tcl flow/settings.tcl scripts/eco_classes.py $(ECO_HOOKS)
FLOORPLAN_PLAN = $(FLOORPLAN_DIR)/floorplan_plan.tcl

.PHONY: eco gds-b

# The stepping-B constraints read stepping A's, so both count. The violation tables before and
# after go to reports/eco_table.rst.
eco: route
	@mkdir -p $(ECO_DIR)
	@$(STAMP) $(ECO_DIR)/stage.sha256 --name eco --word "$(PNR_VERSION)" \
	  $(addprefix --input ,$(ECO_SCRIPTS)) --input $(ROUTED_DB) --input $(FLOORPLAN_PLAN) --input $(SYNTH_NETLIST) --input $(TECH_LEF) \
	  $(addprefix --input ,$(SDC_FUNC_B) $(SDC_SHIFT_B) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_HELPER)) \
	  $(addprefix --output ,$(ECO_DB) $(ECO_DEF) $(ECO_NETLIST) $(ECO_SPEF) $(ECO_CORNER_SPEFS)) \
	  "ROUTE_DB=$(ROUTED_DB) SDC_FUNC_B=$(SDC_FUNC_B) SDC_SHIFT_B=$(SDC_SHIFT_B) FLOORPLAN_PLAN=$(FLOORPLAN_PLAN) \
	     ECO_HOOKS=$(ECO_HOOKS) RESULTS_DIR=$(ECO_DIR) $(PNR_RUN) $(ECO_DIR)/eco.log flow/eco.tcl && \
	   python3 scripts/eco_classes.py $(ECO_DIR)/reports/before $(ECO_DIR)/reports/after \
	     --out $(ECO_DIR)/reports/eco_table.rst && cat $(ECO_DIR)/reports/eco_table.rst"

# the GDS of the ECO's layout, streamed as the stepping-A one
gds-b: eco
	@$(STAMP) $(ECO_DIR)/gds.sha256 --name gds-b --word "$(shell klayout -v)" \
	  --input $(ECO_DEF) $(addprefix --input ,$(CELL_GDS) $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)) \
	  --output $(ECO_GDS) \
	  "python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(ECO_DIR)/$(TOP).lyt \
	     --lef-files $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --reference-dir $(ECO_DIR) --map-files $(GDS_LAYER_MAP) && \
	   GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO_DEF) -rd in_files='$(CELL_GDS)' -rd seal_file= \
	     -rd out_file=$(ECO_GDS) -rd tech_file=$(ECO_DIR)/$(TOP).lyt -rd layer_map=$(GDS_LAYER_MAP) \
	     -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_DIR)/gds.log"
