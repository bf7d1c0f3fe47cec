# Esker-EC C1 build

# C1 RTL: a copy of C0's with the C1 patch applied
# As for C0, the copy replaces the old one only where it differs.
C1_DIR := $(BUILD)/c1
c1-rtl: c0-rtl
	rm -rf $(C1_DIR).new
	mkdir -p $(C1_DIR).new $(C1_DIR)
	cp -r $(C0_DIR)/rtl $(C1_DIR).new/
	patch -s -d $(C1_DIR).new -p1 --no-backup-if-mismatch < c1/rtl.patch
	python3 c1/design_json.py $(C0_DIR)/design.json $(C1_DIR) $(C1_DIR).new/design.json
	for item in rtl design.json; do \
	  if ! diff -r -q $(C1_DIR).new/$$item $(C1_DIR)/$$item >/dev/null 2>&1; then \
	    rm -rf $(C1_DIR)/$$item && mv $(C1_DIR).new/$$item $(C1_DIR)/$$item; fi; \
	done
	rm -rf $(C1_DIR).new
	@echo "c1-rtl: $(C1_DIR)/rtl and $(C1_DIR)/design.json"

# C1 synthesis
# C1's netlist is the reference that the metal change on C0's database is
# proved against, so only synthesis runs in the c1 variant.
C1_ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath c1/config.mk) WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) FLOW_VARIANT=c1
C1_RESULTS := $(FLOW_WORK)/results/asap7/esker_ec/c1

c1-synth: c1-rtl b0-constraints
	$(C1_ORFS) synth

# C1's four-state reset and clock gate checks on its RTL
c1-xcheck: c1-rtl
	XCHECK_OUT=$(BUILD)/checks/xcheck_c1 XCHECK_DESIGN=$(C1_DIR)/design.json XCHECK_ID=45430002 \
	  scripts/xcheck.sh $(C1_DIR)/rtl

c1-gate-check: c1-rtl
	GATES_DESIGN=$(C1_DIR)/design.json GATES_OUT=$(BUILD)/gates_c1 tests/gates_c0/run.sh

.PHONY: c1-rtl c1-synth c1-xcheck c1-gate-check

# C1's cases and the model's check of its switch
c1-cases:
	python3 -m model.generate_cases --c1

c1-model-check:
	python3 -m model.check --c1

# C1's testbench: a copy of the locked bench with C1's patch applied
# The copy replaces the old one only where it differs, as C1's RTL does.
c1-tb:
	rm -rf $(C1_DIR)/tb.new
	mkdir -p $(C1_DIR)/tb.new/tb $(C1_DIR)/tb
	cp tb/esker_ec_tb.sv $(C1_DIR)/tb.new/tb/
	patch -s -d $(C1_DIR)/tb.new -p1 --no-backup-if-mismatch < c1/tb.patch
	if ! cmp -s $(C1_DIR)/tb.new/tb/esker_ec_tb.sv $(C1_DIR)/tb/esker_ec_tb.sv; then \
	  mv $(C1_DIR)/tb.new/tb/esker_ec_tb.sv $(C1_DIR)/tb/esker_ec_tb.sv; fi
	rm -rf $(C1_DIR)/tb.new
	@echo "c1-tb: $(C1_DIR)/tb/esker_ec_tb.sv"

# C1's bench in the project's own simulation, on C1's RTL and on C0's
# On C0's RTL, with C0's revision in ID, every run that holds a C1 check must
# fail with that check's message; the other four pass.
c1-bench: c1-rtl c1-tb
	BENCH_OUT=$(C1_DIR)/bench_c1 c1/bench.sh $(C1_DIR)/design.json

c1-bench-c0: c1-rtl c1-tb
	BENCH_OUT=$(C1_DIR)/bench_c0 BENCH_RTL=$(C0_DIR)/design.json BENCH_REVISION=1 \
	  c1/bench.sh $(C1_DIR)/design.json

# C1's sign-off function checks and planted faults on its RTL
C1_CONFIG := signoff/esker_ec_c1.toml
c1-function: c1-rtl c1-tb b0-constraints
	signoff run $(C1_CONFIG) --only lock,design,bench,coverage,mutants \
		-j $(SIGNOFF_CORES) --out $(BUILD)/signoff/c1_function

c1-faults: c1-rtl c1-tb b0-constraints
	signoff run $(C1_CONFIG) --only faults -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/c1_faults

.PHONY: c1-cases c1-model-check c1-tb c1-bench c1-bench-c0 c1-function c1-faults
