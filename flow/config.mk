# Esker-EC flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

export PLATFORM = asap7
export DESIGN_NAME = esker_ec
export DESIGN_NICKNAME = esker_ec

# Sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/esker_ec_func.sdc

# Leave scan_en free in the constraints, so that shift paths are repaired too
export ESKER_SCAN_EN_FREE = 1
export SYNTH_HDL_FRONTEND = slang

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The first threshold named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Keep yosys off DFFHQx4, which has no scan twin. The platform assigns this
# list after the design settings are read, so only an override holds.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.25
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SYNC_FIRST_STAGE = stage1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export CDF_CHANNEL_WIDTH = 8.0
export PIN_LAYERS = M4 M6

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supply_connect.tcl

# Clock tree
# The clock tree stage reads the constraints again once the tree is built, and
# the flow no longer holds SDC_FILE by then.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export ESKER_FUNC_SDC = $(PROJECT_DIR)/constraints/esker_ec_func.sdc
# The tree builder's obstruction handling moved the branch points for the
# registers by the coefficient SRAMs 90 um away from them, off the macros;
# without it, the points stay by their sinks and the wires pass over the
# macros on M5 to M7.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -apply_ndr none \
	-no_obstruction_aware
export SKIP_CTS_REPAIR_TIMING = 1
# Tree construction (cts.tcl, post_cts.tcl): the fanout of the upper levels;
# gated roots at their gates and port roots at their pins; the distance past
# which a load moves to a nearer net of its level or, failing that, gets a
# repeater where the placement estimate puts its net over the repair target
# (ps); the macro clock buffers and the repeaters.
export ESKER_CTS_MAX_FANOUT ?= 4
export ESKER_GATE_ROOTS ?= 1
export ESKER_PORT_ROOTS ?= 1
export ESKER_TREE_REACH ?= 50
export ESKER_TREE_MAX_FANOUT ?= 10
export ESKER_TREE_SPAN ?= 80
export ESKER_CLOCK_REPAIR_TARGET ?= 60
export ESKER_MACRO_BUFFER ?= BUFx16f_ASAP7_75t_L
export ESKER_CLOCK_REPEATER ?= BUFx12_ASAP7_75t_L
# The clock net check, run on the estimates of the tree and global route
# stages against a figure below the 80 ps limit (clock_estimate.tcl)
export ESKER_CLOCK_SLEWS_TCL = $(PROJECT_DIR)/scripts/clock_slews.tcl
export ESKER_CLOCK_ESTIMATE_LIMIT ?= 65

# Hold margin for repair after the tree
# The hooks hand it to the flow as HOLD_SLACK_MARGIN. Set here under that name,
# it would also reach the timing repair of the floorplan stage.
export ESKER_HOLD_MARGIN = 10

# Global route
# Setup and hold margins in ps and the slew margin in percent, for the repair
# after global routing. A hold margin of 20 ps stalled at +9.5 ps on CDF bank
# inputs after 1,380 buffers, so hold keeps the margin of the tree stage.
export ESKER_GRT_SETUP_MARGIN = 25
export ESKER_GRT_HOLD_MARGIN = 10
export ESKER_GRT_SLEW_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl

# Detailed route
# Past its tenth iteration the router was seen to spend 15 minutes an
# iteration on a few dozen markers without clearing them, so it stops at 20
# and the ECO stage mends what is left.
export DETAILED_ROUTE_END_ITERATION = 20
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/eco_route.tcl
export ESKER_ECO_ROUTE_ITERATIONS = 10

# Timing ECO on the routed database (flow/eco.tcl)
# Margins in ps for setup and hold and in percent for slew and capacitance,
# over the sign-off command's own parasitics. Only the changed nets are
# estimated until they are routed and extracted again.
export ESKER_ECO_SETUP_MARGIN = 10
export ESKER_ECO_HOLD_MARGIN = 5
export ESKER_ECO_SLEW_MARGIN = 10

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Runs
# A fixed thread count keeps placement results repeatable from run to run.
export NUM_CORES = 6

# Reports
export SKIP_REPORT_METRICS ?= 0
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/top_layer_rc.tcl
