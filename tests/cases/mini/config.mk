export PLATFORM         = asap7
export DESIGN_NAME      = mini
export DESIGN_NICKNAME  = mini

MINI_DIR               := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export VERILOG_FILES    = $(MINI_DIR)/mini.v
export SDC_FILE         = $(MINI_DIR)/mini.sdc
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib

# SYNTHESIS
export CORNER                  = WC
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# FLOORPLAN
export DIE_AREA         = 0 0 50 50
export CORE_AREA        = 2.16 2.16 47.84 47.84
export FOOTPRINT_TCL    = $(MINI_DIR)/pins.tcl
export MACRO_PLACE_HALO = 2 2
export PLACE_DENSITY    = 0.50
