# Stepping C: patched copies of the RTL, the model and the bench, and their bench, coverage and mutants

PIC_C_BUILD = build/pic_c
PIC_C_SRC = $(PIC_C_BUILD)/src
# every file of design.json's list, with eco/pic_c_rtl.patch applied to the copies
PIC_C_RTL = $(addprefix $(PIC_C_SRC)/,$(RTL_FILES))
PIC_C_MODEL = model/pic_model.py model/gen_cases.py model/test_model.py
PIC_C_CASES = $(PIC_C_SRC)/tests/cases
PIC_C_SIGNOFF = signoff run signoff/pic_c.toml
# A patch must apply exactly: no fuzz, no reversed hunk, no rejects left behind.
PIC_C_PATCH = patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - -d $(PIC_C_SRC)

.PHONY: pic-c-rtl pic-c-sources model-c bench-c coverage-c mutants-c

pic-c-rtl:
	@mkdir -p $(PIC_C_SRC)
	@$(STAMP) $(PIC_C_SRC)/rtl.sha256 --name pic-c-rtl \
	  $(addprefix --input ,$(RTL_FILES)) --input eco/pic_c_rtl.patch $(addprefix --output ,$(PIC_C_RTL)) \
	  "rm -rf $(PIC_C_SRC)/rtl && mkdir -p $(PIC_C_SRC)/rtl && cp $(RTL_FILES) $(PIC_C_SRC)/rtl/ && \
	   $(PIC_C_PATCH) -i $(CURDIR)/eco/pic_c_rtl.patch"

# The cases are written by the patched generator, so that every STATUS read expects stepping C's
# STATUS[3] and registers_c stands beside the released cases.
pic-c-sources: pic-c-rtl
	@$(STAMP) $(PIC_C_SRC)/sources.sha256 --name pic-c-sources \
	  $(addprefix --input ,$(PIC_C_MODEL) tb/pic_tb.sv tb/gate/gate_reset_bench.sv eco/pic_c_model.patch eco/pic_c_bench.patch \
	    eco/pic_c_gate_bench.patch $(PIC_C_SRC)/rtl/pic_pkg.sv) \
	  --output $(PIC_C_SRC)/tb/pic_tb.sv --output $(PIC_C_SRC)/tb/gate/gate_reset_bench.sv \
	  --output $(PIC_C_CASES)/registers_c/stimulus.txt \
	  "rm -rf $(PIC_C_SRC)/model $(PIC_C_SRC)/tb $(PIC_C_SRC)/tests && mkdir -p $(PIC_C_SRC)/model $(PIC_C_SRC)/tb/gate && \
	   cp $(PIC_C_MODEL) $(PIC_C_SRC)/model/ && cp tb/pic_tb.sv $(PIC_C_SRC)/tb/ && cp tb/gate/gate_reset_bench.sv $(PIC_C_SRC)/tb/gate/ && \
	   $(PIC_C_PATCH) -i $(CURDIR)/eco/pic_c_model.patch && $(PIC_C_PATCH) -i $(CURDIR)/eco/pic_c_bench.patch && \
	   $(PIC_C_PATCH) -i $(CURDIR)/eco/pic_c_gate_bench.patch && \
	   python3 $(PIC_C_SRC)/model/gen_cases.py > $(PIC_C_SRC)/gen_cases.log"

# The patched model's self-test, the cases equal to what it generates again, and the released cases
# equal to what it generates for stepping B, so that the patch leaves steppings A and B as they are.
model-c: pic-c-sources
	python3 $(PIC_C_SRC)/model/test_model.py
	python3 $(PIC_C_SRC)/model/gen_cases.py --check
	python3 $(PIC_C_SRC)/model/gen_cases.py --check --stepping B --cases tests/cases

# The sign-off takes at most twelve bench runs, so eco/pic_c_design.json runs registers_c in place of
# registers. It begins with the registers case, stimulus, samples and expected outputs alike, which the
# model's self-test checks.
bench-c: pic-c-sources
	$(PIC_C_SIGNOFF) --only lock,design,bench --out $(PIC_C_BUILD)/bench_run

coverage-c: pic-c-sources
	$(PIC_C_SIGNOFF) --only coverage --out $(PIC_C_BUILD)/coverage

mutants-c: pic-c-sources
	$(PIC_C_SIGNOFF) --only mutants -j 4 --out $(PIC_C_BUILD)/mutants

# STATUS.error and the counters whose events set it, proved from any state of the patched sequencer
# and symbol unit (formal/status_c.sby with formal/status_c_check.sv), which covers an event at
# saturation and every alignment of an event with a clear, and, from reset under a stated assumption
# on the front end's pointer, that no LATE_WINDOW or ABANDONED event meets a register write. The
# self-test plants 18 faults in copies of the patched RTL, and each must fail the property named for it.
STATUS_C_PROOF = python3 scripts/status_c_proof.py --rtl $(PIC_C_SRC)/rtl --formal formal

.PHONY: status-proof-c status-proof-self-test-c
status-proof-c: pic-c-rtl
	$(STATUS_C_PROOF) --work $(PIC_C_BUILD)/status_proof --report $(PIC_C_BUILD)/status_proof.txt

status-proof-self-test-c: pic-c-rtl
	$(STATUS_C_PROOF) --self-test --work $(PIC_C_BUILD)/status_proof_self_test \
	  --report $(PIC_C_BUILD)/status_proof_self_test.txt
