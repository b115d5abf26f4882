# Tools of the flow and the command line of each step

SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

# The layout repeats exactly only at a fixed thread count.
THREADS = 8

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)

# synthesis: $(SYNTH_RUN) OUT_DIR SDC SOURCES..
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# the RTL elaborated with its modules kept, which names the unit instances: $(SYNTH_HIERARCHY) SOURCES..
SYNTH_HIERARCHY = $(SYNTH) elab --top pic --keep-hier -o $(SYNTH_DIR)/hierarchy.v $(addprefix --lib ,$(SLOW_LIB) $(MACRO_SLOW_LIBS))

# floorplan and placement: $(PNR_RUN) LOG SCRIPT, with the step's files in the environment
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit -log

# the router's own commands that the flow scripts call
export ROUTER_HOOKS = tools/route_hooks.tcl
export CTS_HOOKS = tools/cts_hooks.tcl

# equivalence with the RTL: $(EQUIV_RUN) --netlist N --job DIR --clock C.. SOURCES..
EQUIV_SCRIPT = tools/eqcheck.py
EQUIV_RUN = python3 $(EQUIV_SCRIPT) --synthesis $(SYNTH) --checker $(EQUIV) --threads $(THREADS)

# every tool of the flow is installed
.PHONY: tools
tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool >/dev/null 2>&1 || { echo "$$tool is not installed" >&2; exit 1; }; \
	done
	@echo "$(SYNTH_VERSION)"; echo "$(PNR_VERSION)"; echo "$(SIM_VERSION)"; echo "$(EQUIV_VERSION)"

# four-state simulation of the bench: $(SIM_RUN) FILE_LIST PLUSARGS..
SIM_RUN = $(SIM) sim --top pic_tb -f

# four-state simulation of a gate-level bench on a netlist, from an unknown start: $(GATE_SIM_RUN) FILE_LIST
GATE_SIM_RUN = $(SIM) sim -nospecify --threads 4 --top pic_gate_tb -f

# the bench compiled once and run many times: $(SIM_BUILD) WORK_DIR SOURCES.. (the program is WORK_DIR/bench)
SIM_BUILD = $(SIM) verilate --binary --timing -Wno-fatal --timescale 1ns/1ps --build-jobs $(THREADS) --top-module pic_tb -o bench --Mdir
