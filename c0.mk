# Esker-EC C0 build

BUILD ?= build

# C0 RTL: a copy of A0's with the C0 patch applied
# The copy is made beside the old one and replaces it only where it differs,
# so that a check run beside C0's flow leaves the files in use in place. The
# new copy's folder is named by the shell's process ID, so that two copies
# made at once (C0's and C1's sign-off lanes) do not share it.
C0_DIR := $(BUILD)/c0
c0-rtl:
	new=$(C0_DIR).new.$$$$; \
	rm -rf $$new && mkdir -p $$new $(C0_DIR) && cp -r rtl $$new/ && \
	patch -s -d $$new -p1 --no-backup-if-mismatch < c0/rtl.patch && \
	python3 c0/design_json.py $(C0_DIR) $$new/design.json || { rm -rf $$new; exit 1; }; \
	for item in rtl design.json; do \
	  if ! diff -r -q $$new/$$item $(C0_DIR)/$$item >/dev/null 2>&1; then \
	    rm -rf $(C0_DIR)/$$item && mv $$new/$$item $(C0_DIR)/$$item; fi; \
	done; \
	rm -rf $$new
	@echo "c0-rtl: $(C0_DIR)/rtl and $(C0_DIR)/design.json"

# C0 flow
# C0 has a flow variant of its own, on A0's floorplan scripts with A0's pins
# and its own clock tree hooks (c0/config.mk), at A0's thread counts.
C0_ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath c0/config.mk) WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) FLOW_VARIANT=c0
C0_RESULTS := $(FLOW_WORK)/results/asap7/esker_ec/c0
C0_REPORTS := $(FLOW_WORK)/reports/asap7/esker_ec/c0

c0-synth: c0-rtl b0-constraints
	$(C0_ORFS) synth

c0-floorplan: c0-synth place
	$(C0_ORFS) floorplan

c0-place: c0-floorplan
	$(C0_ORFS) place

c0-cts: c0-place
	$(C0_ORFS) cts

c0-grt: c0-cts
	$(C0_ORFS) NUM_CORES=$(ROUTE_CORES) grt

c0-gds: c0-place
	$(C0_ORFS) NUM_CORES=$(ROUTE_CORES) finish

# C0 timing ECO on the routed database
# As A0's: the sign-off command's slack check extracts the routed database,
# and flow/eco.tcl repairs on those parasitics in the c0_eco variant. It
# repairs a copy with the spare flops released, since hold repair buffers
# scan inputs, and the final report marks them again. If the ECO's detailed
# route stops on a pin without an access point (DRT-1231) on a net it did
# not change, the ECO runs again from the same start with those pins' nets
# routed again from scratch, up to three attempts. Before any parasitics
# are read, a register more than 25 um from its clock leaf moves to
# another leaf of the same clock at most 0.6 of that distance away
# (c0/rehome.tcl), and the upper ring_clk net clknet_3_7__leaf_ring_clk,
# whose route climbs over lane 1's CDF banks for 116 um and reached 85.8 ps
# at SS in C0's release sign-off run, gets a repeater at the middle of its
# route (c0/clock_split.tcl); the global route of the
# changed nets may then end with overflow, which the detailed route must
# clear without a marker. The two lane clock
# gates take the super-low-threshold ICGx1 first (c0/lane_gates.tcl), which
# the repair may not choose, since every ICG is on the don't-use list.
C0_LANE_GATE ?= ICGx1_ASAP7_75t_SL
C0_CLOCK_SPLIT_NETS ?= clknet_3_7__leaf_ring_clk
C0_CONFIG := signoff/esker_ec_c0.toml
C0_ECO_RESULTS := $(FLOW_WORK)/results/asap7/esker_ec/c0_eco
C0_PRE_ECO_OUT := $(BUILD)/signoff/c0_pre_eco
c0-eco: c0-gds
	signoff run $(C0_CONFIG) --only slack -D results=$(C0_RESULTS) -j $(SIGNOFF_CORES) \
		--out $(C0_PRE_ECO_OUT) > $(BUILD)/c0_pre_eco.log 2>&1; tail -3 $(BUILD)/c0_pre_eco.log
	test -s $(C0_PRE_ECO_OUT)/parasitics/SS.spef && test -s $(C0_PRE_ECO_OUT)/parasitics/FF.spef
	rm -rf $(C0_ECO_RESULTS) $(foreach kind,logs reports objects,$(FLOW_WORK)/$(kind)/asap7/esker_ec/c0_eco)
	mkdir -p $(C0_ECO_RESULTS)
	cp $(C0_RESULTS)/1_2_yosys.v $(C0_RESULTS)/1_synth.odb $(C0_RESULTS)/5_route.sdc $(C0_ECO_RESULTS)/
	cp $(C0_RESULTS)/5_route.sdc $(C0_ECO_RESULTS)/6_1_fill.sdc
	ESKER_RELEASE_ODB=$(C0_RESULTS)/6_final.odb ESKER_RELEASED_ODB=$(C0_ECO_RESULTS)/6_eco_start.odb \
		openroad -exit -no_init -threads 1 c0/release_spares.tcl
	ESKER_GATE_ODB=$(C0_ECO_RESULTS)/6_eco_start.odb ESKER_LANE_GATE=$(C0_LANE_GATE) \
		openroad -exit -no_init -threads 1 c0/lane_gates.tcl
	pins=$(FLOW_WORK)/objects/asap7/esker_ec/c0_eco/access_pins.txt; \
	mkdir -p $$(dirname $$pins) && : > $$pins; \
	for attempt in 1 2 3; do \
	  stem=6_eco$$([ $$attempt -gt 1 ] && echo _$$attempt); \
	  ESKER_ECO_ODB=$(C0_ECO_RESULTS)/6_eco_start.odb ESKER_ECO_SDC=$(C0_RESULTS)/6_final.sdc \
	  ESKER_ECO_SPEF_SLOW=$(abspath $(C0_PRE_ECO_OUT))/parasitics/SS.spef \
	  ESKER_ECO_SPEF_FAST=$(abspath $(C0_PRE_ECO_OUT))/parasitics/FF.spef \
	  ESKER_ECO_ACCESS_PINS=$$pins \
	  ESKER_ECO_PRE_ESTIMATE_TCL=$(abspath c0/eco_pre.tcl) ESKER_REHOME_REACH=25 ESKER_REHOME_SHARE=0.6 \
	  ESKER_CLOCK_SPLIT_NETS=$(C0_CLOCK_SPLIT_NETS) ESKER_ECO_ALLOW_CONGESTION=1 \
	    $(C0_ORFS) FLOW_VARIANT=c0_eco NUM_CORES=$(ROUTE_CORES) run \
	    RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=$$stem && break; \
	  log=$(FLOW_WORK)/logs/asap7/esker_ec/c0_eco/$$stem.log; \
	  grep -q 'DRT-1231' $$log || exit 1; \
	  [ $$attempt -lt 3 ] || exit 1; \
	  sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $$log >> $$pins; \
	  echo "c0-eco: attempt $$attempt stopped on pins without access points:"; cat $$pins; \
	done
	$(C0_ORFS) FLOW_VARIANT=c0_eco NUM_CORES=$(ROUTE_CORES) do-6_final.sdc do-6_report do-gds

# C0 sign-off
# The full sign-off run under the release bars, then the project's checks on
# C0's final database and RTL, as for A0; then C1, the metal-only patch on
# C0's final database, built and signed off the same way. C1's patch needs
# only C0's final database, so C1 is built and signed off while C0 is
# signed off; each target's output is printed when it ends.
C0_SIGNOFF_OUT := $(BUILD)/signoff/esker_ec_c0
C0_FINAL_ODB := $(C0_ECO_RESULTS)/6_final.odb
signoff-c0: c0-eco
	status=0; \
	$(MAKE) --no-print-directory c1-rtl c1-tb b0-constraints || status=1; \
	$(MAKE) --no-print-directory -k -j 2 --output-sync=target signoff-c0-run signoff-c1 || status=1; \
	echo "make signoff-c0: C0 and C1 $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

signoff-c0-run:
	test -s $(C0_FINAL_ODB)
	status=0; \
	signoff run $(C0_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(C0_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory c0-project-checks || status=1; \
	echo "make signoff-c0-run: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# C0's project checks
# Bump feed points, SDC values, four-state reset and clock gates on C0's
# RTL, then the floorplan, scan shift, targets and clock net transitions on
# its final database.
c0-project-checks:
	status=0; \
	$(MAKE) --no-print-directory bump-sources || status=1; \
	$(MAKE) --no-print-directory sdc-values || status=1; \
	XCHECK_OUT=$(BUILD)/checks/xcheck_c0 XCHECK_DESIGN=$(C0_DIR)/design.json c0/xcheck.sh $(C0_DIR)/rtl || status=1; \
	$(MAKE) --no-print-directory c0-gate-check || status=1; \
	CHECK_ODB=$(C0_FINAL_ODB) FLOW_CONFIG=c0/config.mk \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl || status=1; \
	python3 scripts/scan_shift_sim.py $(C0_FINAL_ODB) --work $(BUILD)/scan_sim_c0 || status=1; \
	for corner in slow:SS fast:FF; do \
	  CHECK_ODB=$(C0_FINAL_ODB) CHECK_CORNER=$${corner%:*} \
	    CHECK_SPEF=$(C0_SIGNOFF_OUT)/parasitics/$${corner#*:}.spef \
	    $(C0_ORFS) FLOW_VARIANT=c0_eco run RUN_SCRIPT=$(abspath scripts/check_targets.tcl) \
	    RUN_LOG_NAME_STEM=targets_c0_$${corner%:*} || status=1; \
	done; \
	$(MAKE) --no-print-directory clock-slews-set SLEW_NAME=c0 SLEW_ODB=$(abspath $(C0_FINAL_ODB)) \
	  SLEW_SDC_DIR=$(abspath $(B0_SDC_DIR)) SLEW_SIGNOFF=$(abspath $(C0_SIGNOFF_OUT)) || status=1; \
	echo "project checks c0: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# C0's four-state reset check on its RTL, as in its project checks
c0-xcheck: c0-rtl
	XCHECK_OUT=$(BUILD)/checks/xcheck_c0 XCHECK_DESIGN=$(C0_DIR)/design.json c0/xcheck.sh $(C0_DIR)/rtl

.PHONY: c0-xcheck

# C0's function checks on its RTL
c0-function: c0-rtl b0-constraints
	signoff run $(C0_CONFIG) --only lock,design,bench,coverage,mutants \
		-j $(SIGNOFF_CORES) --out $(BUILD)/signoff/c0_function

c0-gate-check: c0-rtl
	tests/gates_c0/run.sh

# C0's checks in CI: the lock, the design description and the bench, then
# the clock gate testbench, on C0's RTL; then C1's
c0-ci: c0-rtl b0-constraints
	signoff run $(C0_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/c0_ci
	tests/gates_c0/run.sh
	$(MAKE) --no-print-directory c1-ci

.PHONY: c0-rtl c0-synth c0-floorplan c0-place c0-cts c0-grt c0-gds c0-eco signoff-c0 signoff-c0-run \
	c0-project-checks c0-function c0-gate-check c0-ci

# C0's placement by unit, as A0's unit picture, with the spare islands marked
c0-unit-picture:
	UNIT_ODB=$(abspath $(C0_FINAL_ODB)) UNIT_SPEF=$(abspath $(C0_SIGNOFF_OUT))/parasitics/SS.spef \
	UNIT_DIR=$(abspath $(BUILD))/units_c0 \
	  $(C0_ORFS) FLOW_VARIANT=c0_eco run RUN_SCRIPT=$(abspath c0/unit_picture.tcl) RUN_LOG_NAME_STEM=unit_picture
	cp $(BUILD)/units_c0/placement_units_small.png runs/c0_placement_units.png
.PHONY: c0-unit-picture

# C0's hand-off views alone, as make views and views-readback write and read
# them back
c0-views:
	$(MAKE) --no-print-directory view-set VIEW_NAME=c0 VIEW_VARIANT=c0_eco \
	  VIEW_SDC_DIR=$(abspath $(B0_SDC_DIR)) VIEW_SIGNOFF=$(abspath $(C0_SIGNOFF_OUT))

c0-views-readback:
	$(MAKE) --no-print-directory readback-set VIEW_NAME=c0 VIEW_VARIANT=c0_eco \
	  VIEW_SIGNOFF=$(abspath $(C0_SIGNOFF_OUT))

.PHONY: c0-views c0-views-readback

include c1.mk
