# Stepping B: sign-off configuration and own checks

SIGNOFF_B_CONFIG = signoff/pic_b.toml
SIGNOFF_B_LIMITS = signoff/pic_b.limits.toml
SIGNOFF_B = signoff run $(SIGNOFF_B_CONFIG)
SIGNOFF_B_BUILD = build/$(TOP)_b
SIGNOFF_B_SDC_FUNC = constraints/pic_func_b.sdc
SIGNOFF_B_SDC_SHIFT = constraints/pic_shift_b.sdc

# the ECO's results
SIGNOFF_B_ECO = $(SIGNOFF_B_BUILD)/eco
SIGNOFF_B_DEF = $(SIGNOFF_B_ECO)/routed.def
SIGNOFF_B_NETLIST = $(SIGNOFF_B_ECO)/$(TOP).v
SIGNOFF_B_SPEF = $(SIGNOFF_B_ECO)/routed.spef

.PHONY: signoff-b-config signoff-b-config-check eco-check eco-check-self-test spare-check spare-check-self-test signoff-b

# Stepping B's configuration repeats stepping A's settings, and its limits are stepping A's with
# the two changed bars. Both are made from stepping A's files: the limits whole, and the
# configuration between its two copy markers. signoff-b fails while either differs from what
# stepping A's files give, so a change to those is carried over with make signoff-b-config.
define SIGNOFF_B_CONFIG_SCRIPT
import re
import sys

a_config, a_limits, b_config, out_config, out_limits = sys.argv[1:6]
# the derivative's configuration leaves out more of stepping A's tables, and has locked limits of its own
skipped = sys.argv[6].split(",") if len(sys.argv) > 6 else ["files", "mode", "retimed"]
begin = re.compile(r"# copied from signoff/pic\.toml by make signoff-[a-z]+-config, down to the end of the copy\Z")
end = "# end of the copy"
header = re.compile(r"^\[\[?([A-Za-z_.]+)\]\]?\s*(#.*)?\Z")

# stepping A's top-level keys and tables, less its own files, modes, name and limits
blocks = [[None, []]]
for line in open(a_config).read().splitlines():
    match = header.match(line)
    if match:
        lines = blocks[-1][1]
        comments = []
        while lines and (not lines[-1].strip() or lines[-1].lstrip().startswith("#")):
            comments.insert(0, lines.pop())
        blocks.append([match.group(1), comments + [line]])
    else:
        blocks[-1][1].append(line)
copied = []
for table, lines in blocks:
    if table in skipped:
        print("signoff-b-config: stepping A's [" + table + "] is left out", file=sys.stderr)
        continue
    if table is None:
        # stepping C names its own design file, for the patched copies of the sources
        keys = "include|name|design" if "design" in skipped else "include|name"
        lines = [line for line in lines if not re.match(r"\s*(" + keys + r")\s*=", line)]
    copied.append("\n".join(lines).strip("\n"))

own = open(b_config).read().splitlines()
starts = [index for index, line in enumerate(own) if begin.match(line)]
if len(starts) != 1 or end not in own:
    sys.exit("signoff-b-config: " + b_config + " has lost its copy markers")
head = own[:starts[0] + 1]
tail = own[own.index(end):]
with open(out_config, "w") as output:
    output.write("\n".join(head) + "\n" + "\n\n".join(copied) + "\n\n" + "\n".join(tail) + "\n")
if out_limits == "-":
    sys.exit(0)

# stepping A's limits with 60 ps of hold uncertainty and a 1.0 ns transition limit
lines = open(a_limits).read().splitlines()
if not lines[0].startswith("#"):
    sys.exit("signoff-b-config: " + a_limits + " has no title line")
lines[0] = ("# Voltri-PIC, stepping B's limits, which follow stepping A's (signoff/pic.limits.toml) with "
            "60 ps of hold uncertainty and a 1.0 ns transition limit")
uncertainties = 0
slews = 0
for index, line in enumerate(lines):
    match = re.match(r"uncertainty_ns = \[([0-9.]+), ([0-9.]+)\]\Z", line)
    if match:
        hold = max(float(match.group(1)), 0.06)
        lines[index] = "uncertainty_ns = [" + format(hold, "g") + ", " + match.group(2) + "]"
        uncertainties += 1
    match = re.match(r"max_slew_ns = ([0-9.]+)\Z", line)
    if match:
        lines[index] = "max_slew_ns = " + repr(min(float(match.group(1)), 1.0))
        slews += 1
if uncertainties == 0 or slews != 1:
    sys.exit("signoff-b-config: " + a_limits + " lost its clock uncertainty or its max_slew_ns")
with open(out_limits, "w") as output:
    output.write("\n".join(lines) + "\n")
endef
export SIGNOFF_B_CONFIG_SCRIPT

signoff-b-config:
	python3 -c "$$SIGNOFF_B_CONFIG_SCRIPT" signoff/$(TOP).toml signoff/$(TOP).limits.toml $(SIGNOFF_B_CONFIG) \
	  $(SIGNOFF_B_CONFIG) $(SIGNOFF_B_LIMITS)
	signoff validate $(SIGNOFF_B_LIMITS)
	signoff validate $(SIGNOFF_B_CONFIG)

signoff-b-config-check:
	@mkdir -p $(SIGNOFF_B_BUILD)/config
	@python3 -c "$$SIGNOFF_B_CONFIG_SCRIPT" signoff/$(TOP).toml signoff/$(TOP).limits.toml $(SIGNOFF_B_CONFIG) \
	  $(SIGNOFF_B_BUILD)/config/$(notdir $(SIGNOFF_B_CONFIG)) $(SIGNOFF_B_BUILD)/config/$(notdir $(SIGNOFF_B_LIMITS))
	@diff -u $(SIGNOFF_B_CONFIG) $(SIGNOFF_B_BUILD)/config/$(notdir $(SIGNOFF_B_CONFIG)) && \
	 diff -u $(SIGNOFF_B_LIMITS) $(SIGNOFF_B_BUILD)/config/$(notdir $(SIGNOFF_B_LIMITS)) || \
	 { echo "stepping B's configuration is behind stepping A's: run make signoff-b-config"; exit 1; }

# Moved instances, frozen flip-flops and SRAMs, hold cells, setup at both corners and the clock
# tree, on the ECO's layout against stepping A's. The self-test runs each check on a broken copy
# of the ECO's layout, where it must fail.
ECO_CHECK_ARGS = $(SIGNOFF_B_DEF) --start-def $(ROUTED_DEF) --spef $(SIGNOFF_B_SPEF) --start-spef $(ROUTED_SPEF) \
  --sdc $(SIGNOFF_B_SDC_FUNC) $(SIGNOFF_B_SDC_SHIFT) --threads 4

eco-check: eco
	python3 scripts/eco_check.py $(ECO_CHECK_ARGS) --work $(SIGNOFF_B_BUILD)/eco_check \
	  --report $(SIGNOFF_B_BUILD)/eco_check.txt

eco-check-self-test: eco
	python3 scripts/eco_check.py $(ECO_CHECK_ARGS) --work $(SIGNOFF_B_BUILD)/eco_check_self_test --self-test \
	  --report $(SIGNOFF_B_BUILD)/eco_check_self_test.txt

# Spare clusters of the ECO's layout, counted by kind and cluster, against the grid, the macro
# halos and channels, and with every spare input tied. The self-test runs the check on copies with
# a spare flip-flop's clock untied or on a clock net, and with a cluster removed.
spare-check: eco
	python3 scripts/check_spares.py $(SIGNOFF_B_DEF) --report $(SIGNOFF_B_BUILD)/spare_check.txt

spare-check-self-test: eco
	python3 scripts/check_spares.py $(SIGNOFF_B_DEF) --self-test --work $(SIGNOFF_B_BUILD)/spare_check_self_test \
	  --report $(SIGNOFF_B_BUILD)/spare_check_self_test.txt

# The own checks of stepping B, on the ECO's netlist where they simulate, then its whole sign-off.
# Each own check runs even where an earlier one failed, and any failure fails the target.
SIGNOFF_B_CHECKS = signoff-b-config-check eco-check eco-check-self-test spare-check spare-check-self-test scan-shift \
  gate-reset gatesim-self-test

signoff-b: gds-b
	@failed=0; \
	for step in $(SIGNOFF_B_CHECKS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step GATE_NETLIST=$(SIGNOFF_B_NETLIST) GATESIM_DIR=$(SIGNOFF_B_BUILD)/gatesim; then \
	    echo "PASS $$step"; else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "=== sign-off"; \
	$(SIGNOFF_B) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	echo "$$failed failed"; \
	test $$failed -eq 0
