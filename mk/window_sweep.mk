# Window span of the peak load over a sweep of finger delays, at 16 lanes and, from a copy of the
# RTL with LANES = 24, at 24 lanes, the two side by side (outside CI, about an hour). Each load
# is a bench run that must pass, and the tables of every load and its span are written to runs/.

SWEEP_DIR = build/sweep
# The 24-lane runs take about half as long again, so they get more jobs. The jobs set only the pace.
SWEEP_JOBS_16 ?= 5
SWEEP_JOBS_24 ?= 9
SWEEP_ARGS ?= --random 100 --streams 300 --climb 1400 --trials 7 --starts 3 --seed 1
SWEEP_RTL_24 = $(addprefix $(SWEEP_DIR)/rtl_24/,$(notdir $(RTL_FILES)))

.PHONY: window-sweep
window-sweep:
	rm -rf $(SWEEP_DIR)
	mkdir -p $(SWEEP_DIR)/rtl_24
	cp $(RTL_FILES) $(SWEEP_DIR)/rtl_24/
	sed -i -E 's/(parameter +int +LANES *= *)[0-9]+ *;/\124;/' $(SWEEP_DIR)/rtl_24/pic_pkg.sv
	grep -q 'parameter int LANES = 24;' $(SWEEP_DIR)/rtl_24/pic_pkg.sv
	$(SIM_BUILD) $(SWEEP_DIR)/bench_16 $(RTL_FILES) $(SIM_MODELS) tb/pic_tb.sv > $(SWEEP_DIR)/bench_16.log 2>&1
	$(SIM_BUILD) $(SWEEP_DIR)/bench_24 $(SWEEP_RTL_24) $(SIM_MODELS) tb/pic_tb.sv > $(SWEEP_DIR)/bench_24.log 2>&1
	python3 scripts/window_sweep.py --bench $(SWEEP_DIR)/bench_16/bench --lanes 16 --work $(SWEEP_DIR)/work_16 \
	  --out runs/window_sweep_16.csv --jobs $(SWEEP_JOBS_16) $(SWEEP_ARGS) > $(SWEEP_DIR)/sweep_16.log 2>&1 & first_job=$$!; \
	python3 scripts/window_sweep.py --bench $(SWEEP_DIR)/bench_24/bench --lanes 24 --work $(SWEEP_DIR)/work_24 \
	  --out runs/window_sweep_24.csv --jobs $(SWEEP_JOBS_24) $(SWEEP_ARGS) > $(SWEEP_DIR)/sweep_24.log 2>&1 & second_job=$$!; \
	wait $$first_job; first=$$?; wait $$second_job; second=$$?; \
	cat $(SWEEP_DIR)/sweep_16.log $(SWEEP_DIR)/sweep_24.log; \
	test $$first -eq 0 && test $$second -eq 0
