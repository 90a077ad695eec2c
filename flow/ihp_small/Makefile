# Run from the repository root: make -f flow/ihp_small/Makefile final
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow

REPO := $(abspath .)
CASE := $(REPO)/tests/cases/ihp_small
CONFIG := $(REPO)/flow/ihp_small/config.mk
PDN := $(REPO)/flow/ihp_small/pdn.tcl
SETTINGS_TOML := $(REPO)/flow/ihp_small/brotula.toml
WORK := $(REPO)/build/ihp_small
RESULTS := $(WORK)/results
PLAN_DIR := $(WORK)/plan
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(WORK) \
  RESULTS_DIR=$(RESULTS) LOG_DIR=$(WORK)/logs REPORTS_DIR=$(WORK)/reports OBJECTS_DIR=$(WORK)/objects \
  FLOW_VARIANT=ihp_small NUM_CORES=$(NUM_CORES) $(2) $(1)

STAGE := $(REPO)/flow/stage.sh
RTL := $(sort $(wildcard $(CASE)/rtl/*.sv))
SETTINGS_FILES := $(CONFIG) $(PDN)

.PHONY: synth floorplan plan macro place route final check

# SRAM VIEWS
# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library
# whose unit is 1 pF, which the resizer reads as zero and refuses (RSZ-0169).
# The flow therefore reads copies with 0.064 pF, the end of the pin's load tables.
SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_VIEWS := $(addprefix $(WORK)/sram/$(SRAM)_,typ_1p20V_25C.lib slow_1p08V_125C.lib fast_1p32V_m55C.lib)

$(WORK)/sram/%.lib: $(PLATFORM_DIR)/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@.part
	grep -q 'max_capacitance : 0.064' $@.part || { echo "$<: no A_DOUT capacitance limit to correct"; exit 1; }
	mv $@.part $@

# Each stage runs again only when the content of what it reads changes (flow/stage.sh).

# SYNTHESIS AND FLOORPLAN
synth: $(SRAM_VIEWS)
	$(STAGE) $(WORK)/synth.stamp ihp_small $(RTL) $(CASE)/ihp_small.sdc $(SRAM_VIEWS) $(SETTINGS_FILES) -- \
	  $(call orfs,clean_synth synth)

floorplan: synth
	$(STAGE) $(WORK)/floorplan.stamp ihp_small $(RESULTS)/1_2_yosys.v $(CASE)/pins.tcl $(SETTINGS_FILES) -- \
	  $(call orfs,do-2_1_floorplan)

# BROTULA PLAN
SLOW_LIBS = $(shell $(call orfs,print-SLOW_LIB_FILES) | tail -n 1 | sed 's/^[A-Z_]*: *//')

plan: floorplan
	mkdir -p $(PLAN_DIR)
	$(STAGE) $(WORK)/plan.stamp ihp_small $(RESULTS)/2_1_floorplan.odb $(RESULTS)/1_2_yosys.v $(SETTINGS_TOML) \
	  $(SETTINGS_FILES) $(wildcard $(REPO)/brotula/*.py $(REPO)/brotula/tcl/*.tcl) -- \
	  env PLATFORM_DIR=$(PLATFORM_DIR) python3 -m brotula plan --odb $(RESULTS)/2_1_floorplan.odb \
	    --netlist $(RESULTS)/1_2_yosys.v $(addprefix --liberty ,$(SLOW_LIBS)) \
	    --mode func=$(CASE)/ihp_small.sdc --pdn $(PDN) --rc $(PLATFORM_DIR)/setRC.tcl \
	    --min-layer Metal2 --max-layer Metal5 --settings $(SETTINGS_TOML) --out $(PLAN_DIR) 2>&1 | tee $(WORK)/plan.log

# MACROS FROM THE PLAN, THEN THE STOCK STEPS
macro: plan
	$(STAGE) $(WORK)/macro.stamp ihp_small $(RESULTS)/2_1_floorplan.odb $(PLAN_DIR)/plan.tcl $(SETTINGS_FILES) -- \
	  $(call orfs,do-2_2_floorplan_macro,MACRO_PLACEMENT_TCL=$(PLAN_DIR)/plan.tcl)

place: macro
	$(STAGE) $(WORK)/place.stamp ihp_small $(RESULTS)/2_2_floorplan_macro.odb $(SETTINGS_FILES) -- \
	  $(call orfs,do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc \
	    do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp \
	    do-3_place do-3_place.sdc)

# The router writes a congestion report only when a route ends with overflow, to the file that the
# route names: the installed global route step names congestion.rpt for its first route and a file of
# its own for each incremental route after a repair. Each is made empty first, brotula check reads
# all of them, and an empty one as none.
KEPT_ROUTES := congestion congestion_post_repair_design congestion_post_repair_timing congestion_post_recover_power
route: place
	$(STAGE) $(WORK)/route.stamp ihp_small $(RESULTS)/3_place.odb $(SETTINGS_FILES) -- \
	  bash -c 'mkdir -p $(WORK)/reports && $(foreach report,$(KEPT_ROUTES),: > $(WORK)/reports/$(report).rpt &&) \
	  $(call orfs,do-4_1_cts do-4_cts do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)'

final: route
	$(STAGE) $(WORK)/final.stamp ihp_small $(RESULTS)/5_route.odb $(SETTINGS_FILES) -- \
	  $(call orfs,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# MACRO RULES ON THE ROUTED DATABASE
check: final
	python3 -m brotula check --odb $(RESULTS)/6_final.odb $(foreach report,$(KEPT_ROUTES),--congestion $(WORK)/reports/$(report).rpt) \
	  --placed $(RESULTS)/3_place.odb --settings $(SETTINGS_TOML) --out $(WORK)/check
