# Esker-EC C0 flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# Sources
# C0 is A0's RTL with the C0 patch (make c0-rtl), under B0's constraints.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/build/c0/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/build/b0/constraints/esker_ec_func.sdc
export ESKER_FUNC_SDC = $(SDC_FILE)

# Pins
# C0 takes A0's place in the SoC, so every pin is copied from A0's placed
# database and fixed there, rather than placed again.
export IO_CONSTRAINTS = $(PROJECT_DIR)/c0/pins.tcl
export ESKER_A0_PINS = $(PROJECT_DIR)/build/flow/results/asap7/esker_ec/base/3_place.odb

# Clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/c0/cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/c0/post_cts.tcl
export ESKER_MACRO_GATE = ICGx1_ASAP7_75t_L
export ESKER_MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L

# Floorplan
# A0's floorplan script with A0's die and core. The hook also keeps the tie
# cells of ID bits 15:0, a pair a bit, through the tie fanout repair.
export FOOTPRINT_TCL = $(PROJECT_DIR)/c0/floorplan.tcl
export ESKER_REVISION_CELLS = 32

# Placement
# The timing-driven placer times each lane clock gate's enable against the
# early clock that the gate gets from the tree (c0/global_place.tcl).
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/c0/global_place.tcl
export ESKER_GATE_SKEW = 300

# Spare islands are built after global placement and join the scan chains,
# which the hook stitches then, and are fixed after detailed placement.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/c0/spares.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/c0/fix_spares.tcl

# Global route
# Timing repair after global routing buffers scan inputs, which a dont_touch
# flop refuses, so the hooks release the spare flops for it and mark them
# again after.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/c0/grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/c0/post_grt.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/c0/final_report.tcl
