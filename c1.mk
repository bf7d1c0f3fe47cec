# Esker-EC C1 build

# C1 RTL: a copy of C0's with the C1 patch applied
# As for C0, the copy replaces the old one only where it differs.
C1_DIR := $(BUILD)/c1
c1-rtl: c0-rtl
	new=$(C1_DIR).new.$$$$; \
	rm -rf $$new && mkdir -p $$new $(C1_DIR) && cp -r $(C0_DIR)/rtl $$new/ && \
	patch -s -d $$new -p1 --no-backup-if-mismatch < c1/rtl.patch && \
	python3 c1/design_json.py $(C0_DIR)/design.json $(C1_DIR) $$new/design.json || { rm -rf $$new; exit 1; }; \
	for item in rtl design.json; do \
	  if ! diff -r -q $$new/$$item $(C1_DIR)/$$item >/dev/null 2>&1; then \
	    rm -rf $(C1_DIR)/$$item && mv $$new/$$item $(C1_DIR)/$$item; fi; \
	done; \
	rm -rf $$new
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
	  c0/xcheck.sh $(C1_DIR)/rtl

c1-gate-check: c1-rtl
	GATES_DESIGN=$(C1_DIR)/design.json GATES_OUT=$(BUILD)/gates_c1 tests/gates_c0/run.sh

.PHONY: c1-rtl c1-synth c1-xcheck c1-gate-check

# C1: the metal-only patch on C0's final database
# eco/c1.tcl builds the patch from spares and writes the patched layout with
# the wires of every patched net taken up. Where a moved pin reached its old
# driver across wiring above C1_TOP_LAYER, eco/c1_bridge.py gives that
# wiring, as it stood in C0, to the pin's new net, and the router joins the
# new net to it at the foot of its via stack. eco/c1_route.tcl routes those nets
# in a session of their own, in which every other net is held, below the
# layers that C1 keeps as in C0. A held net that a round finds shorted to a
# patched net, where the patched net reaches its pin only across it, is
# routed with the patch in the next round if its wiring lies wholly below
# those layers and it is no clock net. The routed nets' wiring is spliced
# into the patched layout, which becomes the fill stage's database of the
# c1_eco variant. A round that leaves markers on patched nets makes them
# keep-outs, or releases the held net they pair with, for the next; a
# convex-corner marker releases its held net only when its pair comes back
# (eco/c1_markers.tcl). The recipe allows ten rounds and stops at the first
# without a marker.
C1_ECO_RESULTS := $(FLOW_WORK)/results/asap7/esker_ec/c1_eco
C1_ECO_OBJECTS := $(FLOW_WORK)/objects/asap7/esker_ec/c1_eco
C1_TOP_LAYER ?= M4
C1_ROUTE_ROUNDS ?= 10
C1_MACRO_STRIP ?= 0.1
c1-eco: c1-synth
	test -s $(C0_FINAL_ODB)
	rm -rf $(C1_ECO_RESULTS) $(foreach kind,logs reports objects,$(FLOW_WORK)/$(kind)/asap7/esker_ec/c1_eco)
	mkdir -p $(C1_ECO_RESULTS) $(C1_ECO_OBJECTS)
	cp $(C1_RESULTS)/1_2_yosys.v $(C1_RESULTS)/1_synth.odb $(C0_RESULTS)/5_route.sdc $(C1_ECO_RESULTS)/
	cp $(C0_ECO_RESULTS)/6_final.sdc $(C1_ECO_RESULTS)/6_1_fill.sdc
	C1_PATCH=$(abspath eco/c1_patch.tcl) C1_START_ODB=$(abspath $(C0_FINAL_ODB)) \
	C1_PATCHED_DEF=$(C1_ECO_OBJECTS)/patched.def C1_PATCHED_NETS=$(C1_ECO_OBJECTS)/patched_nets.txt \
	C1_START_DEF=$(C1_ECO_OBJECTS)/start.def C1_PINS=$(C1_ECO_OBJECTS)/pins.txt \
		$(C1_ORFS) FLOW_VARIANT=c1_eco NUM_CORES=$(ROUTE_CORES) run \
		RUN_SCRIPT=$(abspath eco/c1.tcl) RUN_LOG_NAME_STEM=6_c1_patch
	python3 eco/c1_bridge.py $(C1_ECO_OBJECTS)/start.def $(C1_ECO_OBJECTS)/patched.def \
	  $(C1_ECO_OBJECTS)/pins.txt $(C1_TOP_LAYER) $(C1_ECO_OBJECTS)/bridges.txt
	rm -f $(C1_ECO_OBJECTS)/keepouts.txt $(C1_ECO_OBJECTS)/released_nets.txt $(C1_ECO_OBJECTS)/marker_pairs.txt; \
	for round in $$(seq 1 $(C1_ROUTE_ROUNDS)); do \
	  echo "C1 routing round $$round"; \
	  C1_PATCHED_DEF=$(C1_ECO_OBJECTS)/patched.def C1_PATCHED_NETS=$(C1_ECO_OBJECTS)/patched_nets.txt \
	  C1_TOP_LAYER=$(C1_TOP_LAYER) C1_MACRO_STRIP=$(C1_MACRO_STRIP) C1_ROUTE_DRC=$(FLOW_WORK)/reports/asap7/esker_ec/c1_eco/c1_route_drc.rpt \
	  C1_ROUTED_DEF=$(C1_ECO_OBJECTS)/routed.def C1_ROUTE_BLOCKS=$(C1_ECO_OBJECTS)/keepouts.txt \
	  C1_RELEASED_NETS=$(C1_ECO_OBJECTS)/released_nets.txt C1_ROUTED_NETS=$(C1_ECO_OBJECTS)/routed_nets.txt \
	  C1_BRIDGES=$(C1_ECO_OBJECTS)/bridges.txt \
	    $(C1_ORFS) FLOW_VARIANT=c1_eco NUM_CORES=$(ROUTE_CORES) run \
	    RUN_SCRIPT=$(abspath eco/c1_route.tcl) RUN_LOG_NAME_STEM=6_c1_route_$$round || { \
	    grep -q 'FLW-0961.*, [1-9][0-9]* of them keep-outs' \
	      $(FLOW_WORK)/logs/asap7/esker_ec/c1_eco/6_c1_route_$$round.log || exit 1; \
	    [ $$round -lt $(C1_ROUTE_ROUNDS) ] || { echo "C1 routing: router markers on patched nets after $$round rounds"; exit 1; }; \
	    echo "C1 routing: router markers on patched nets in round $$round, kept out in the next"; continue; }; \
	  python3 eco/c1_splice.py $(C1_ECO_OBJECTS)/patched.def $(C1_ECO_OBJECTS)/routed.def \
	    $(C1_ECO_OBJECTS)/routed_nets.txt $(C1_ECO_OBJECTS)/spliced.def \
	    --bridges $(C1_ECO_OBJECTS)/bridges.txt || exit 1; \
	  C1_SPLICED_DEF=$(C1_ECO_OBJECTS)/spliced.def \
	    $(C1_ORFS) FLOW_VARIANT=c1_eco run RUN_SCRIPT=$(abspath eco/c1_finish.tcl) \
	    RUN_LOG_NAME_STEM=6_c1_finish_$$round || exit 1; \
	  if C1_CHECK_ODB=$(C1_ECO_RESULTS)/6_1_fill.odb C1_PATCHED_NETS=$(C1_ECO_OBJECTS)/routed_nets.txt \
	    C1_CHECK_RPT=$(FLOW_WORK)/reports/asap7/esker_ec/c1_eco/c1_markers_$$round.rpt \
	    C1_CHECK_BLOCKS=$(C1_ECO_OBJECTS)/keepouts.txt C1_TOP_LAYER=$(C1_TOP_LAYER) \
	    C1_RELEASED_NETS=$(C1_ECO_OBJECTS)/released_nets.txt C1_MARKER_PAIRS=$(C1_ECO_OBJECTS)/marker_pairs.txt \
	    $(C1_ORFS) FLOW_VARIANT=c1_eco NUM_CORES=$(ROUTE_CORES) run \
	    RUN_SCRIPT=$(abspath eco/c1_markers.tcl) RUN_LOG_NAME_STEM=6_c1_markers_$$round; then \
	    echo "C1 routing: no marker on a patched net after round $$round"; break; \
	  fi; \
	  if [ $$round -eq $(C1_ROUTE_ROUNDS) ]; then \
	    echo "C1 routing: markers on patched nets after $$round rounds"; exit 1; \
	  fi; \
	done
	$(C1_ORFS) FLOW_VARIANT=c1_eco NUM_CORES=$(ROUTE_CORES) do-6_final.sdc do-6_report do-gds

.PHONY: c1-eco

# Wiring of C0 and C1 by layer
C1_LAYERS := $(BUILD)/c1_layers.tsv
c1-layers:
	C1_LAYERS_BEFORE=$(abspath $(C0_FINAL_ODB)) C1_LAYERS_AFTER=$(abspath $(C1_FINAL_ODB)) \
	C1_LAYERS_OUT=$(abspath $(C1_LAYERS)) \
		openroad -exit -no_init -threads 1 eco/c1_layers.tcl

# Spare cells of C0 and C1 by island and type
C1_SPARES := $(BUILD)/c1_spares.tsv
c1-spares:
	C1_SPARES_BEFORE=$(abspath $(C0_FINAL_ODB)) C1_SPARES_AFTER=$(abspath $(C1_FINAL_ODB)) \
	C1_SPARES_OUT=$(abspath $(C1_SPARES)) \
		openroad -exit -no_init -threads 1 eco/c1_spares.tcl

# C1 sign-off
# The full sign-off run, then the project's checks on C1's RTL and final
# database, as for C0.
C1_CONFIG := signoff/esker_ec_c1.toml
C1_SIGNOFF_OUT := $(BUILD)/signoff/esker_ec_c1
C1_FINAL_ODB := $(C1_ECO_RESULTS)/6_final.odb
signoff-c1: c1-eco
	$(MAKE) --no-print-directory signoff-c1-run

signoff-c1-run: c1-rtl c1-tb
	test -s $(C1_FINAL_ODB)
	status=0; \
	signoff run $(C1_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(C1_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory c1-project-checks || status=1; \
	echo "make signoff-c1-run: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# C1's project checks
c1-project-checks:
	status=0; \
	$(MAKE) --no-print-directory c1-xcheck || status=1; \
	$(MAKE) --no-print-directory c1-gate-check || status=1; \
	CHECK_ODB=$(C1_FINAL_ODB) FLOW_CONFIG=c1/config.mk \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl || status=1; \
	python3 scripts/scan_shift_sim.py $(C1_FINAL_ODB) --work $(BUILD)/scan_sim_c1 || status=1; \
	for corner in slow:SS fast:FF; do \
	  CHECK_ODB=$(C1_FINAL_ODB) CHECK_CORNER=$${corner%:*} \
	    CHECK_SPEF=$(C1_SIGNOFF_OUT)/parasitics/$${corner#*:}.spef \
	    $(C1_ORFS) FLOW_VARIANT=c1_eco run RUN_SCRIPT=$(abspath scripts/check_targets.tcl) \
	    RUN_LOG_NAME_STEM=targets_c1_$${corner%:*} || status=1; \
	done; \
	$(MAKE) --no-print-directory clock-slews-set SLEW_NAME=c1 SLEW_ODB=$(abspath $(C1_FINAL_ODB)) \
	  SLEW_SDC_DIR=$(abspath $(B0_SDC_DIR)) SLEW_SIGNOFF=$(abspath $(C1_SIGNOFF_OUT)) || status=1; \
	$(MAKE) --no-print-directory c1-layers || status=1; \
	$(MAKE) --no-print-directory c1-spares || status=1; \
	echo "project checks c1: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

.PHONY: c1-layers c1-spares signoff-c1 signoff-c1-run c1-project-checks

# C1's cases and the model's check of its switch
c1-cases:
	python3 -m model.generate_cases --c1

c1-model-check:
	python3 -m model.check --c1

# C1's testbench: a copy of the locked bench with C1's patch applied
# The copy replaces the old one only where it differs, as C1's RTL does.
c1-tb:
	new=$(C1_DIR)/tb.new.$$$$; \
	rm -rf $$new && mkdir -p $$new/tb $(C1_DIR)/tb && cp tb/esker_ec_tb.sv $$new/tb/ && \
	patch -s -d $$new -p1 --no-backup-if-mismatch < c1/tb.patch || { rm -rf $$new; exit 1; }; \
	if ! cmp -s $$new/tb/esker_ec_tb.sv $(C1_DIR)/tb/esker_ec_tb.sv; then \
	  mv $$new/tb/esker_ec_tb.sv $(C1_DIR)/tb/esker_ec_tb.sv; fi; \
	rm -rf $$new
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
c1-function: c1-rtl c1-tb b0-constraints
	signoff run $(C1_CONFIG) --only lock,design,bench,coverage,mutants \
		-j $(SIGNOFF_CORES) --out $(BUILD)/signoff/c1_function

c1-faults: c1-rtl c1-tb b0-constraints
	signoff run $(C1_CONFIG) --only faults -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/c1_faults

.PHONY: c1-cases c1-model-check c1-tb c1-bench c1-bench-c0 c1-function c1-faults

# C1's checks in CI: the lock, the design description and C1's bench on C1's
# RTL, the clock gate testbench on it, and the model's check of C1's switch
c1-ci: c1-rtl c1-tb b0-constraints
	signoff run $(C1_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/c1_ci
	$(MAKE) --no-print-directory c1-gate-check
	$(MAKE) --no-print-directory c1-model-check
	BRIDGE_OUT=$(abspath $(BUILD))/bridge_test tests/bridge/run.sh

.PHONY: c1-ci

# C1's hand-off views, written and read back with those of A0, B0 and C0
views: c1-views
views-readback: c1-views-readback
c1-views:
	$(MAKE) --no-print-directory view-set VIEW_NAME=c1 VIEW_VARIANT=c1_eco \
	  VIEW_SDC_DIR=$(abspath $(B0_SDC_DIR)) VIEW_SIGNOFF=$(abspath $(C1_SIGNOFF_OUT))

c1-views-readback:
	$(MAKE) --no-print-directory readback-set VIEW_NAME=c1 VIEW_VARIANT=c1_eco \
	  VIEW_SIGNOFF=$(abspath $(C1_SIGNOFF_OUT))

.PHONY: c1-views c1-views-readback
