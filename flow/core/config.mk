CORE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO := $(abspath $(CORE_FLOW)/../..)

export DESIGN_NAME = core
export DESIGN_NICKNAME ?= core
export PLATFORM = asap7

# SYNTHESIS
export CORE_RTL ?= $(REPO)/tests/cases/core/rtl
export VERILOG_FILES = $(CORE_RTL)/core_pkg.sv $(filter-out %/core_pkg.sv,$(sort $(wildcard $(CORE_RTL)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

export CORE_CONSTRAINTS = $(REPO)/tests/cases/core/constraints
export SDC_FILE = $(CORE_CONSTRAINTS)/core.sdc
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -nE 's/^set clk_period ([0-9.]+).*/\1/p' $(CORE_CONSTRAINTS)/core_common.sdc)

# ARRAYS
ARRAY_MASTERS = fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_64x21 fakeram7_64x25 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach master,$(ARRAY_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(ARRAY_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

# CORNERS
# The fakeram views have one table, which serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# PARASITICS
export LAYER_PARASITICS_FILE = $(CORE_FLOW)/parasitics.tcl

# FLOORPLAN
export CORE_FLOORPLAN = $(REPO)/tests/cases/core/floorplan
include $(CORE_FLOORPLAN)/floorplan.mk

# AFTER THE SHARED FLOORPLAN
include $(CORE_FLOW)/backend.mk
