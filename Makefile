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

ORFS := $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES)

.PHONY: ci ci-checks model-check cases function gate-check synth units floorplan place \
	early check-floorplan loops picture xcheck targets scan-sim sdc-values \
	bump-sources gds eco signoff project-checks signoff-a0 signoff-a0-run b0-constraints \
	b0-baseline b0-classes b0 b0-round signoff-b0 signoff-b0-run clock-slews clock-slews-set unit-picture worst-paths views view-set views-readback readback-set clean

# Continuous integration
# The function checks run beside synthesis and placement, and the three
# checks of the placed database side by side: 6 threads each, within the
# machine's 15 cores. Each target's output is printed whole when it ends.
ci:
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-checks

ci-checks: model-check function gate-check place early check-floorplan loops c0-ci

# Reference model and test cases
model-check:
	python3 -m model.check

cases:
	python3 -m model.generate_cases

# Lock, design, bench, coverage and mutants
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants \
		-j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

# Clock gate rules on the RTL
gate-check:
	tests/gates/run.sh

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

# Hold and transition values of both modes' constraints, A0 and B0
sdc-values: b0-constraints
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

# Sign-off of both revisions
# A0 is built to its final database first. Its sign-off run and project
# checks then go beside B0's ECO, which starts from that database, and B0's
# sign-off follows. A failure of A0 does not stop B0. SIGNOFF_FLAGS holds the
# release bars, under which nothing may be open; SIGNOFF_FLAGS= gives the
# plain run.
SIGNOFF_FLAGS ?= --release
signoff:
	$(MAKE) --no-print-directory eco
	status=0; \
	( $(MAKE) --no-print-directory signoff-a0-run > $(BUILD)/signoff_a0.log 2>&1 ) & a0=$$!; \
	if $(MAKE) --no-print-directory b0; then \
	  $(MAKE) --no-print-directory signoff-b0-run || status=1; \
	else status=1; echo "make b0: FAIL"; fi; \
	wait $$a0 || status=1; \
	cat $(BUILD)/signoff_a0.log; \
	echo "make signoff: A0 and B0 $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Project checks on a final database
# CHECK_NAME, CHECK_OUT, CHECK_FINAL_ODB and CHECK_SDC_DIR name the revision.
project-checks:
	status=0; \
	$(MAKE) --no-print-directory bump-sources || status=1; \
	$(MAKE) --no-print-directory sdc-values || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory gate-check || status=1; \
	CHECK_ODB=$(CHECK_FINAL_ODB) FLOW_CONFIG=flow/config.mk \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(CHECK_FINAL_ODB) || status=1; \
	for corner in slow:SS fast:FF; do \
	  CHECK_ODB=$(CHECK_FINAL_ODB) CHECK_CORNER=$${corner%:*} \
	    CHECK_SPEF=$(CHECK_OUT)/parasitics/$${corner#*:}.spef \
	    $(ORFS) run RUN_SCRIPT=$(abspath scripts/check_targets.tcl) \
	    RUN_LOG_NAME_STEM=targets_$(CHECK_NAME)_$${corner%:*} || status=1; \
	done; \
	$(MAKE) --no-print-directory clock-slews-set SLEW_NAME=$(CHECK_NAME) SLEW_ODB=$(abspath $(CHECK_FINAL_ODB)) \
	  SLEW_SDC_DIR=$(CHECK_SDC_DIR) SLEW_SIGNOFF=$(abspath $(CHECK_OUT)) || status=1; \
	echo "project checks $(CHECK_NAME): $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# A0: the full sign-off run and the project's checks
SIGNOFF_OUT := $(BUILD)/signoff/esker_ec
FINAL_ODB := $(ECO_RESULTS)/6_final.odb
signoff-a0: eco
	$(MAKE) --no-print-directory signoff-a0-run

signoff-a0-run:
	test -s $(FINAL_ODB)
	cp $(RESULTS)/1_synth.odb $(ECO_RESULTS)/
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory project-checks CHECK_NAME=a0 CHECK_OUT=$(SIGNOFF_OUT) \
	  CHECK_FINAL_ODB=$(FINAL_ODB) CHECK_SDC_DIR=$(abspath constraints) || status=1; \
	echo "make signoff-a0-run: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# B0 constraints: a copy of A0's with the B0 patch applied
# The copy is made beside the old one and replaces it only where it differs,
# so that a check run beside B0's flow leaves the files in use in place.
B0_DIR := $(BUILD)/b0
B0_SDC_DIR := $(B0_DIR)/constraints
b0-constraints:
	rm -rf $(B0_DIR).new
	mkdir -p $(B0_DIR).new
	cp -r constraints $(B0_DIR).new/
	patch -s -d $(B0_DIR).new -p1 --no-backup-if-mismatch < eco/b0_constraints.patch
	for mode in func shift; do \
	  python3 scripts/check_sdc_values.py $(B0_DIR).new/constraints/esker_ec_$$mode.sdc \
	    --hold-uncertainty-ps 10 --max-transition-ps 140 || exit 1; \
	done
	if diff -r -q $(B0_DIR).new $(B0_DIR) >/dev/null 2>&1; then rm -rf $(B0_DIR).new; \
	else rm -rf $(B0_DIR) && mv $(B0_DIR).new $(B0_DIR); fi

# B0 baseline: the unchanged A0 database under the B0 constraints
# Only the timing group differs from A0's run; its parasitics are the ones
# the ECO repairs on, and its reports are the before column of B0's tables.
B0_CONFIG := signoff/esker_ec_b0.toml
B0_BASELINE_OUT := $(BUILD)/signoff/b0_baseline
b0-baseline: b0-constraints
	test -s $(FINAL_ODB)
	signoff run $(B0_CONFIG) --only timing -D results=$(ECO_RESULTS) -j $(SIGNOFF_CORES) \
		--out $(B0_BASELINE_OUT) > $(BUILD)/b0_baseline.log 2>&1; tail -3 $(BUILD)/b0_baseline.log
	test -s $(B0_BASELINE_OUT)/parasitics/SS.spef && test -s $(B0_BASELINE_OUT)/parasitics/FF.spef
	$(MAKE) --no-print-directory b0-classes

# Classes of the baseline's slew pins and hold endpoints, one corner a session
B0_CLASSES_OUT := $(abspath $(BUILD)/b0_classes)
b0-classes:
	mkdir -p $(B0_CLASSES_OUT)
	for corner in slow:SS typical:TT fast:FF; do \
	  CHECK_ODB=$(FINAL_ODB) CHECK_SDC=$(abspath $(B0_SDC_DIR))/esker_ec_func.sdc \
	  CHECK_REPORTS=$(abspath $(B0_BASELINE_OUT))/timing/func \
	  CHECK_SPEF=$(abspath $(B0_BASELINE_OUT))/parasitics/$${corner#*:}.spef CHECK_CORNER=$${corner%:*} \
	  CHECK_OUT=$(B0_CLASSES_OUT)/$${corner#*:}.tsv \
	  CHECK_SWAPS=$$([ $${corner#*:} = SS ] || echo $(B0_CLASSES_OUT)/SS.tsv) \
	    $(ORFS) NUM_CORES=2 run RUN_SCRIPT=$(abspath scripts/b0_classes.tcl) \
	    RUN_LOG_NAME_STEM=b0_classes_$${corner%:*} || exit 1; \
	done
	python3 scripts/b0_classes.py $(B0_CLASSES_OUT)/SS.tsv $(B0_CLASSES_OUT)/TT.tsv $(B0_CLASSES_OUT)/FF.tsv \
		> $(B0_CLASSES_OUT)/classes.txt; status=$$?; grep -v "^slew " $(B0_CLASSES_OUT)/classes.txt; exit $$status

# B0 ECO on the signed-off A0 database, in three rounds
# The first round repairs on the baseline's parasitics, in the b0 flow
# variant. Its rerouted nets are timed there on global-route estimates, and
# some came out far slower once extracted, so the sign-off command's slack
# check extracts the first round's result and the same script repairs it
# again on those parasitics, in the b0_2 variant. The second round's
# rerouting can move a neighbour's timing in turn: on the rebuilt trees one
# bank input came out 0.012 ps short of hold at FF, and repair_timing, which
# times on its own estimate, saw nothing to do. A third round on the
# second's extracted parasitics puts a hold cell before each load pin that
# is short on them (B0_MEND_HOLD), in the b0_3 variant that sign-off reads.
B0_FIRST := $(FLOW_WORK)/results/asap7/esker_ec/b0
B0_SECOND := $(FLOW_WORK)/results/asap7/esker_ec/b0_2
B0_RESULTS := $(FLOW_WORK)/results/asap7/esker_ec/b0_3
B0_FIRST_OUT := $(BUILD)/signoff/b0_first
B0_SECOND_OUT := $(BUILD)/signoff/b0_second
b0: b0-baseline
	$(MAKE) --no-print-directory b0-round B0_VARIANT=b0 B0_START=$(FINAL_ODB) \
	  B0_PARASITICS=$(abspath $(B0_BASELINE_OUT))/parasitics
	signoff run $(B0_CONFIG) --only slack -D results=$(B0_FIRST) -j $(SIGNOFF_CORES) \
		--out $(B0_FIRST_OUT) > $(BUILD)/b0_first.log 2>&1; tail -3 $(BUILD)/b0_first.log
	test -s $(B0_FIRST_OUT)/parasitics/SS.spef && test -s $(B0_FIRST_OUT)/parasitics/FF.spef
	$(MAKE) --no-print-directory b0-round B0_VARIANT=b0_2 B0_START=$(B0_FIRST)/6_final.odb \
	  B0_PARASITICS=$(abspath $(B0_FIRST_OUT))/parasitics B0_ESTIMATE=placement
	signoff run $(B0_CONFIG) --only slack -D results=$(B0_SECOND) -j $(SIGNOFF_CORES) \
		--out $(B0_SECOND_OUT) > $(BUILD)/b0_second.log 2>&1; tail -3 $(BUILD)/b0_second.log
	test -s $(B0_SECOND_OUT)/parasitics/SS.spef && test -s $(B0_SECOND_OUT)/parasitics/FF.spef
	$(MAKE) --no-print-directory b0-round B0_VARIANT=b0_3 B0_START=$(B0_SECOND)/6_final.odb \
	  B0_PARASITICS=$(abspath $(B0_SECOND_OUT))/parasitics B0_ESTIMATE=placement B0_MEND_HOLD=1

# One round of the B0 ECO
# B0_VARIANT, B0_START and B0_PARASITICS name the round.
b0-round:
	rm -rf $(FLOW_WORK)/results/asap7/esker_ec/$(B0_VARIANT) \
	  $(foreach kind,logs reports objects,$(FLOW_WORK)/$(kind)/asap7/esker_ec/$(B0_VARIANT))
	mkdir -p $(FLOW_WORK)/results/asap7/esker_ec/$(B0_VARIANT)
	cp $(ECO_RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.odb $(FLOW_WORK)/results/asap7/esker_ec/$(B0_VARIANT)/
	B0_START_ODB=$(B0_START) B0_SDC=$(abspath $(B0_SDC_DIR))/esker_ec_func.sdc \
	B0_SPEF_SLOW=$(B0_PARASITICS)/SS.spef B0_SPEF_FAST=$(B0_PARASITICS)/FF.spef \
	B0_ESTIMATE=$(or $(B0_ESTIMATE),global_routing) B0_MEND_HOLD=$(or $(B0_MEND_HOLD),0) \
		$(ORFS) FLOW_VARIANT=$(B0_VARIANT) NUM_CORES=$(ROUTE_CORES) run \
		RUN_SCRIPT=$(abspath eco/b0.tcl) RUN_LOG_NAME_STEM=6_b0
	$(ORFS) FLOW_VARIANT=$(B0_VARIANT) NUM_CORES=$(ROUTE_CORES) do-6_final.sdc do-6_report do-gds

# B0: the full sign-off run and the project's checks
B0_SIGNOFF_OUT := $(BUILD)/signoff/esker_ec_b0
B0_FINAL_ODB := $(B0_RESULTS)/6_final.odb
signoff-b0: b0
	$(MAKE) --no-print-directory signoff-b0-run

signoff-b0-run:
	test -s $(B0_FINAL_ODB)
	status=0; \
	signoff run $(B0_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(B0_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory project-checks CHECK_NAME=b0 CHECK_OUT=$(B0_SIGNOFF_OUT) \
	  CHECK_FINAL_ODB=$(B0_FINAL_ODB) CHECK_SDC_DIR=$(abspath $(B0_SDC_DIR)) || status=1; \
	echo "make signoff-b0-run: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Transition on every clock net, against the 80 ps of the requirements
# For each revision, the final database on its sign-off run's parasitics at
# SS, TT and FF, under each mode's constraints, one corner and mode a
# session (scripts/clock_slews.tcl); scripts/clock_slews.py then gives the
# pins over the limit by class and the worst nets. The SLEW_* variables of
# a revision name another database and sign-off run, such as a released one.
CLOCK_SLEWS := $(abspath $(BUILD)/clock_slews)
A0_SLEW_ODB ?= $(abspath $(FINAL_ODB))
A0_SLEW_SIGNOFF ?= $(abspath $(SIGNOFF_OUT))
B0_SLEW_ODB ?= $(abspath $(B0_FINAL_ODB))
B0_SLEW_SIGNOFF ?= $(abspath $(B0_SIGNOFF_OUT))
C0_SLEW_ODB ?= $(abspath $(C0_FINAL_ODB))
C0_SLEW_SIGNOFF ?= $(abspath $(C0_SIGNOFF_OUT))
clock-slews: b0-constraints
	status=0; \
	$(MAKE) --no-print-directory clock-slews-set SLEW_NAME=a0 SLEW_ODB=$(A0_SLEW_ODB) \
	  SLEW_SDC_DIR=$(abspath constraints) SLEW_SIGNOFF=$(A0_SLEW_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory clock-slews-set SLEW_NAME=b0 SLEW_ODB=$(B0_SLEW_ODB) \
	  SLEW_SDC_DIR=$(abspath $(B0_SDC_DIR)) SLEW_SIGNOFF=$(B0_SLEW_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory clock-slews-set SLEW_NAME=c0 SLEW_ODB=$(C0_SLEW_ODB) \
	  SLEW_SDC_DIR=$(abspath $(B0_SDC_DIR)) SLEW_SIGNOFF=$(C0_SLEW_SIGNOFF) || status=1; \
	echo "make clock-slews: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# One revision: SLEW_NAME, SLEW_ODB, SLEW_SDC_DIR and SLEW_SIGNOFF
clock-slews-set:
	rm -rf $(CLOCK_SLEWS)/$(SLEW_NAME)
	status=0; \
	for corner in SS TT FF; do \
	  for mode in func shift; do \
	    CHECK_ODB=$(SLEW_ODB) CHECK_SDC=$(SLEW_SDC_DIR)/esker_ec_$$mode.sdc \
	    CHECK_SPEF=$(SLEW_SIGNOFF)/parasitics/$$corner.spef CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	    SLEWS_TABLES=$(CLOCK_SLEWS)/$(SLEW_NAME)/$${corner}_$$mode \
	      $(ORFS) FLOW_VARIANT=clock_slews NUM_CORES=1 run RUN_SCRIPT=$(abspath scripts/clock_slews.tcl) \
	      RUN_LOG_NAME_STEM=$(SLEW_NAME)_$${corner}_$$mode 2>&1 | grep "^clock slews" ; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	  done; \
	done; \
	python3 scripts/clock_slews.py $(CLOCK_SLEWS)/$(SLEW_NAME) || status=1; \
	exit $$status

# Placement picture by unit, with the clock tree and the worst setup path at SS
UNITS_DIR := $(abspath $(BUILD)/unit_picture)
unit-picture:
	UNIT_ODB=$(FINAL_ODB) UNIT_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/SS.spef UNIT_DIR=$(UNITS_DIR) \
		$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/unit_picture.tcl) RUN_LOG_NAME_STEM=unit_picture
	cp $(UNITS_DIR)/placement_units_small.png runs/placement_units.png

# Worst setup endpoints at SS and hold endpoints at FF, one corner a session
worst-paths:
	for corner in SS FF; do \
	  WORST_ODB=$(FINAL_ODB) WORST_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/$$corner.spef WORST_CORNER=$$corner \
	    $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath scripts/worst_paths.tcl) \
	    RUN_LOG_NAME_STEM=worst_paths_$$corner || exit 1; \
	done

# Hand-off views of the three revisions
# A timing view for each sign-off corner, each written in a session of its
# own from the sign-off run's parasitics: a late and an early library, made
# from the nominal model with the margins that the same session measures
# (scripts/view_margins.py). The abstract LEF, the netlist and each mode's
# constraints with them, and the GDS and parasitics copied.
VIEWS := $(abspath $(BUILD)/views)
views:
	$(MAKE) --no-print-directory view-set VIEW_NAME=a0 VIEW_VARIANT=eco \
	  VIEW_SDC_DIR=$(abspath constraints) VIEW_SIGNOFF=$(abspath $(SIGNOFF_OUT))
	$(MAKE) --no-print-directory view-set VIEW_NAME=b0 VIEW_VARIANT=b0_3 \
	  VIEW_SDC_DIR=$(abspath $(B0_SDC_DIR)) VIEW_SIGNOFF=$(abspath $(B0_SIGNOFF_OUT))
	$(MAKE) --no-print-directory view-set VIEW_NAME=c0 VIEW_VARIANT=c0_eco \
	  VIEW_SDC_DIR=$(abspath $(B0_SDC_DIR)) VIEW_SIGNOFF=$(abspath $(C0_SIGNOFF_OUT))

VIEW_OBJECTS = $(FLOW_WORK)/objects/asap7/esker_ec/$(VIEW_VARIANT)
view-set:
	test -s $(VIEW_SDC_DIR)/esker_ec_func.sdc
	for corner in SS TT FF; do \
	  VIEW_ODB=$(FLOW_WORK)/results/asap7/esker_ec/$(VIEW_VARIANT)/6_final.odb \
	  VIEW_SDC=$(VIEW_SDC_DIR)/esker_ec_func.sdc VIEW_MODE=func \
	  VIEW_SPEF=$(VIEW_SIGNOFF)/parasitics/$$corner.spef VIEW_CORNER=$$corner \
	  VIEW_DIR=$(VIEWS)/$(VIEW_NAME) VIEW_PHYSICAL=$$([ $$corner = TT ] && echo 1 || echo 0) \
	    $(ORFS) FLOW_VARIANT=$(VIEW_VARIANT) run RUN_SCRIPT=$(abspath flow/views.tcl) \
	    RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	  python3 scripts/view_margins.py $(VIEW_OBJECTS)/esker_ec_$${corner}_nominal.lib \
	    $(VIEW_OBJECTS)/esker_ec_$${corner}_margins.tsv $(VIEWS)/$(VIEW_NAME)/esker_ec_$$corner.lib \
	    $(VIEWS)/$(VIEW_NAME)/esker_ec_$${corner}_early.lib || exit 1; \
	  cp $(VIEW_OBJECTS)/esker_ec_$${corner}_margins.tsv $(VIEWS)/$(VIEW_NAME)/ || exit 1; \
	  cp $(VIEW_SIGNOFF)/parasitics/$$corner.spef $(VIEWS)/$(VIEW_NAME)/esker_ec_$$corner.spef || exit 1; \
	done
	VIEW_ODB=$(FLOW_WORK)/results/asap7/esker_ec/$(VIEW_VARIANT)/6_final.odb \
	VIEW_SDC=$(VIEW_SDC_DIR)/esker_ec_shift.sdc VIEW_MODE=shift VIEW_SDC_ONLY=1 \
	VIEW_SPEF=$(VIEW_SIGNOFF)/parasitics/TT.spef VIEW_CORNER=TT VIEW_DIR=$(VIEWS)/$(VIEW_NAME) \
	  $(ORFS) FLOW_VARIANT=$(VIEW_VARIANT) run RUN_SCRIPT=$(abspath flow/views.tcl) \
	  RUN_LOG_NAME_STEM=views_shift
	cp $(FLOW_WORK)/results/asap7/esker_ec/$(VIEW_VARIANT)/6_final.gds $(VIEWS)/$(VIEW_NAME)/esker_ec.gds
	ls -l $(VIEWS)/$(VIEW_NAME)

# Hand-off views read back at a top level
# For each corner the flat block is timed under the hand-off constraints and
# must reproduce the sign-off run's output figures. The timing view is then
# timed under a wrapper that passes every port through and compared with it
# by interface.
READBACK := $(abspath $(BUILD)/readback)
views-readback:
	status=0; \
	$(MAKE) --no-print-directory readback-set VIEW_NAME=a0 VIEW_VARIANT=eco \
	  VIEW_SIGNOFF=$(abspath $(SIGNOFF_OUT)) || status=1; \
	$(MAKE) --no-print-directory readback-set VIEW_NAME=b0 VIEW_VARIANT=b0_3 \
	  VIEW_SIGNOFF=$(abspath $(B0_SIGNOFF_OUT)) || status=1; \
	$(MAKE) --no-print-directory readback-set VIEW_NAME=c0 VIEW_VARIANT=c0_eco \
	  VIEW_SIGNOFF=$(abspath $(C0_SIGNOFF_OUT)) || status=1; \
	echo "make views-readback: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

readback-set:
	test -s $(VIEWS)/$(VIEW_NAME)/esker_ec_func.sdc
	status=0; \
	for corner in SS TT FF; do \
	  for side in flat view; do \
	    READBACK_SIDE=$$side VIEW_DIR=$(VIEWS)/$(VIEW_NAME) VIEW_CORNER=$$corner \
	    SIGNOFF_OUT=$(VIEW_SIGNOFF) READBACK_DIR=$(READBACK)/$(VIEW_NAME) \
	    READBACK_ODB=$(FLOW_WORK)/results/asap7/esker_ec/$(VIEW_VARIANT)/6_final.odb \
	      $(ORFS) FLOW_VARIANT=$(VIEW_VARIANT) NUM_CORES=1 run \
	      RUN_SCRIPT=$(abspath scripts/views_readback.tcl) \
	      RUN_LOG_NAME_STEM=readback_$${side}_$$corner || { status=1; break; }; \
	  done; \
	done; \
	echo "readback $(VIEW_NAME): $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff

# C0, built beside A0 and B0
include c0.mk
