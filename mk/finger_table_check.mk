# No asynchronous reset behind the finger table's address and write data, on the synthesized netlist

FINGER_TABLE_DIR = $(BUILD)/finger_table
FINGER_TABLE_LIBS = $(SLOW_LIB) $(MACRO_SLOW_LIBS)
FINGER_TABLE_CHECK = python3 scripts/finger_table_pins.py $(NETLIST) $(addprefix --lib ,$(FINGER_TABLE_LIBS))
FINGER_TABLE_INPUTS = --input scripts/finger_table_pins.py --input scripts/gate_netlist.py --input $(NETLIST) \
  $(addprefix --input ,$(FINGER_TABLE_LIBS))

.PHONY: finger-table-check finger-table-check-self-test

finger-table-check: synth
	@mkdir -p $(FINGER_TABLE_DIR)
	@$(STAMP) $(FINGER_TABLE_DIR)/check.sha256 --name finger-table-check $(FINGER_TABLE_INPUTS) \
	  --output $(FINGER_TABLE_DIR)/check.txt \
	  "$(FINGER_TABLE_CHECK) | tee $(FINGER_TABLE_DIR)/check.txt"
	@tail -n 1 $(FINGER_TABLE_DIR)/check.txt

# Faults planted in copies of the netlist, which must pass first: a live reset on a register behind
# A_ADDR and on one behind A_DIN, a reset port on A_ADDR, an unknown cell and no finger table.
finger-table-check-self-test: synth
	@mkdir -p $(FINGER_TABLE_DIR)
	@$(STAMP) $(FINGER_TABLE_DIR)/self_test.sha256 --name finger-table-check-self-test $(FINGER_TABLE_INPUTS) \
	  --output $(FINGER_TABLE_DIR)/self_test.txt \
	  "$(FINGER_TABLE_CHECK) --self-test --work $(FINGER_TABLE_DIR)/self_test | tee $(FINGER_TABLE_DIR)/self_test.txt"
	@tail -n 1 $(FINGER_TABLE_DIR)/self_test.txt
