# Esker-EC build

SHELL := /bin/bash
export TMPDIR := /tmp

FLOW_HOME ?= /opt/orfs/flow
CONFIG := signoff/esker_ec.toml
BUILD := build
FLOW_WORK := $(abspath $(BUILD)/flow)
RESULTS := $(FLOW_WORK)/results/asap7/esker_ec/base
REPORTS := $(FLOW_WORK)/reports/asap7/esker_ec/base
NUM_CORES ?= 6
SIGNOFF_CORES ?= 6

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES)

.PHONY: ci model-check cases function synth units floorplan place \
	early check-floorplan loops picture xcheck targets scan-sim sdc-values \
	bump-sources gds eco signoff views clean

# Continuous integration
ci: model-check function place early check-floorplan loops

# Reference model and test cases
model-check:
	python3 -m model.check

cases:
	python3 -m model.generate_cases

# Lock, design, bench, coverage and mutants
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants \
		-j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

# Implementation stages
synth:
	$(ORFS) synth

units:
	$(ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth
	grep -B1 -A3 "=== " $(FLOW_WORK)/reports/asap7/esker_ec/units/synth_stat.txt

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# Constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb \
		-j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early

# Floorplan and scan targets
check-floorplan: place
	CHECK_ODB=$(RESULTS)/3_place.odb FLOW_CONFIG=flow/config.mk \
		openroad -exit -no_init scripts/check_floorplan.tcl

# Loop and macro read paths at the slow corner
loops: place
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/report_loops.tcl) RUN_LOG_NAME_STEM=loops

# Small placement picture
picture: place
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=3_place RESULTS_DIR=$(RESULTS) \
		REPORTS_DIR=$(REPORTS) openroad -exit -gui -no_splash -no_settings flow/picture.tcl

# Four-state reset check
xcheck:
	scripts/xcheck.sh

# Shift a pattern through every scan chain of the placed database
SCAN_ODB ?= $(RESULTS)/3_place.odb
scan-sim: place
	python3 scripts/scan_shift_sim.py $(SCAN_ODB) --work $(BUILD)/scan_sim

# Cell, area and clock targets, one corner per session
TARGETS_ODB ?= $(RESULTS)/3_place.odb
targets:
	status=0; \
	for corner in slow fast; do \
	  CHECK_ODB=$(abspath $(TARGETS_ODB)) CHECK_CORNER=$$corner $(ORFS) run \
	    RUN_SCRIPT=$(abspath scripts/check_targets.tcl) RUN_LOG_NAME_STEM=targets_$$corner || status=1; \
	done; \
	exit $$status

# Hold and transition values of both modes' constraints
sdc-values:
	for mode in func shift; do \
	  python3 scripts/check_sdc_values.py constraints/esker_ec_$$mode.sdc \
	    --hold-uncertainty-ps 5 --max-transition-ps 200 || exit 1; \
	done

# Bump feed points for the ir check, written from the floorplan
BUMPS := signoff/esker_ec.bumps.toml
bump-sources: floorplan
	CHECK_ODB=$(RESULTS)/2_floorplan.odb SOURCES_FILE=$(BUILD)/bumps.toml \
		openroad -exit -no_init scripts/bump_sources.tcl
	cmp $(BUILD)/bumps.toml $(BUMPS) || \
		{ echo "$(BUMPS) differs from the floorplan's bumps: copy $(BUILD)/bumps.toml over it"; exit 1; }

# Every stage to GDS
# Placement keeps the thread count of CI, so that both place alike. The later
# stages take more threads, and repeat exactly at their own fixed count.
ROUTE_CORES ?= 10
gds: place
	$(ORFS) NUM_CORES=$(ROUTE_CORES) finish

# Timing ECO on the routed database
# The sign-off command extracts the routed base database at each corner (its
# slack check alone), and flow/eco.tcl repairs on those parasitics. The
# repaired and rerouted database is the eco variant's, whose final report and
# GDS the flow then writes. The base run's verdict is not the design's: its
# parasitics are the only thing taken from it.
ECO_RESULTS := $(FLOW_WORK)/results/asap7/esker_ec/eco
PRE_ECO_OUT := $(BUILD)/signoff/pre_eco
eco: gds
	signoff run $(CONFIG) --only slack -D results=$(BUILD)/flow/results/asap7/esker_ec/base -j $(SIGNOFF_CORES) \
		--out $(PRE_ECO_OUT) > $(BUILD)/pre_eco.log 2>&1; tail -3 $(BUILD)/pre_eco.log
	test -s $(PRE_ECO_OUT)/parasitics/SS.spef && test -s $(PRE_ECO_OUT)/parasitics/FF.spef
	rm -rf $(ECO_RESULTS) $(foreach kind,logs reports objects,$(FLOW_WORK)/$(kind)/asap7/esker_ec/eco)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/5_route.sdc $(ECO_RESULTS)/
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	ESKER_ECO_ODB=$(RESULTS)/6_final.odb ESKER_ECO_SDC=$(RESULTS)/6_final.sdc \
	ESKER_ECO_SPEF_SLOW=$(abspath $(PRE_ECO_OUT))/parasitics/SS.spef \
	ESKER_ECO_SPEF_FAST=$(abspath $(PRE_ECO_OUT))/parasitics/FF.spef \
		$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES) run \
		RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_eco
	$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES) do-6_final.sdc do-6_report do-gds

# Full sign-off run and the project's own checks on the final database
SIGNOFF_OUT := $(BUILD)/signoff/esker_ec
FINAL_ODB := $(ECO_RESULTS)/6_final.odb
signoff: eco
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory bump-sources || status=1; \
	$(MAKE) --no-print-directory sdc-values || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(FINAL_ODB) || status=1; \
	for corner in slow:SS fast:FF; do \
	  CHECK_ODB=$(FINAL_ODB) CHECK_CORNER=$${corner%:*} \
	    CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/$${corner#*:}.spef \
	    $(ORFS) run RUN_SCRIPT=$(abspath scripts/check_targets.tcl) \
	    RUN_LOG_NAME_STEM=targets_final_$${corner%:*} || status=1; \
	done; \
	echo "make signoff: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Hand-off views of the final block
# A timing view for each sign-off corner, each written in a session of its
# own, from the sign-off run's parasitics; the abstract LEF, the netlist and
# the functional constraints with them, and the GDS and parasitics copied.
VIEWS := $(abspath $(BUILD)/views)
views:
	for corner in SS TT FF; do \
	  VIEW_ODB=$(FINAL_ODB) VIEW_SDC=$(abspath constraints/esker_ec_func.sdc) \
	  VIEW_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/$$corner.spef VIEW_CORNER=$$corner \
	  VIEW_DIR=$(VIEWS) VIEW_PHYSICAL=$$([ $$corner = TT ] && echo 1 || echo 0) \
	    $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/views.tcl) \
	    RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	  cp $(abspath $(SIGNOFF_OUT))/parasitics/$$corner.spef $(VIEWS)/esker_ec_$$corner.spef || exit 1; \
	done
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/esker_ec.gds
	ls -l $(VIEWS)

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
