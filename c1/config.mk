# Esker-EC C1 flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../c0/config.mk

# Sources
# C1 is C0's RTL with the C1 patch (make c1-rtl).
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/build/c1/rtl/*.sv))
