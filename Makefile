SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

VARIANT ?= base
HALO ?= 1.5
PLAN ?= 0
SMALL_HALO ?= 1
# ORFS's do- targets of one stage carry no order among themselves, so under a parallel make a stage
# copied its database before its tool had written it (make core-release at -j 4 lost three of its
# four runs that way). Each flow therefore runs serially, whatever the caller's -j.
FLOW := $(MAKE) --no-print-directory -j 1 -f flow/Makefile

.PHONY: core-synth core-floorplan core-full core-trial core-small-ci core-small-route core-gp-hash core-hold-check \
  core-signoff core-signoff-early smoke lint

# FULL-SIZE CORE
core-synth:
	$(FLOW) DESIGN=core synth

core-floorplan:
	$(FLOW) DESIGN=core floorplan

core-full:
	$(FLOW) DESIGN=core VARIANT=$(VARIANT) HALO=$(HALO) FROM=$(FROM) PLACEMENT=$(PLACEMENT) full

# Global placement and timing of a variant's macros alone, as the plan's refinement round does it
core-trial:
	$(FLOW) DESIGN=core VARIANT=$(VARIANT) PLACEMENT=$(PLACEMENT) $(if $(RUN),RUN=$(RUN)) trial

# REDUCED CORE
ifeq ($(PLAN),1)
core-small-ci:
	$(FLOW) DESIGN=core_small VARIANT=brotula ci
else
core-small-ci:
	$(FLOW) DESIGN=core_small VARIANT=base HALO=$(SMALL_HALO) ci
endif

core-small-route:
	$(FLOW) DESIGN=core_small VARIANT=base HALO=$(SMALL_HALO) full

# IHP SG13G2 CASE
.PHONY: ihp-small
ihp-small:
	$(MAKE) --no-print-directory -f flow/ihp_small/Makefile check

# CHECKS
GP_DESIGN ?= core_small
core-gp-hash:
	$(FLOW) DESIGN=$(GP_DESIGN) VARIANT=base HALO=$(SMALL_HALO) RUN=gp-seed1 OR_SEED=1 gp
	$(FLOW) DESIGN=$(GP_DESIGN) VARIANT=base HALO=$(SMALL_HALO) RUN=gp-seed2 OR_SEED=2 gp
	flow/same_hash.sh build/$(GP_DESIGN)/gp-seed1/results/3_3_place_gp.odb build/$(GP_DESIGN)/gp-seed2/results/3_3_place_gp.odb

# RTL
smoke:
	$(MAKE) -C tests/cases/core smoke

lint:
	$(MAKE) -C tests/cases/core lint
	$(MAKE) -C tests/cases/ihp_small lint

# RESET PATHS INTO ARRAY PINS
# No array pin may change between clock edges because a reset was asserted, so no combinational
# path may run from an asynchronously asserted reset into one (tools/reset_paths.py).
.PHONY: reset-paths
reset-paths:
	$(MAKE) -C tests/cases/core reset-paths CONFIG=full
	$(MAKE) -C tests/cases/core reset-paths CONFIG=small
	$(MAKE) -C tests/cases/ihp_small reset-paths

# UNIT TESTS
# The suite runs four test files at a time (tests/unit/file_jobs.py), here and in every check of
# the fault runner, which passes its environment on.
UNIT_TESTS := python3 -m pytest -q tests/unit
export BROTULA_TEST_JOBS ?= 4

.PHONY: test
test: mini
	$(UNIT_TESTS)

HOLD_DESIGN ?= core_small
HOLD_RUN ?= build/$(HOLD_DESIGN)/base-h$(SMALL_HALO)
core-hold-check:
	flow/debug_hold_check.sh $(HOLD_RUN) $(HOLD_DESIGN)

# FREEZE MANIFEST
.PHONY: freeze freeze-check
freeze:
	python3 tools/freeze.py write

freeze-check:
	python3 tools/freeze.py check

# CONTINUOUS INTEGRATION
FLOW_HOME ?= /opt/orfs/flow
MINI_WORK := $(CURDIR)/build/mini
MINI_ODB := $(MINI_WORK)/results/asap7/mini/base/2_1_floorplan.odb

.PHONY: mini ci faults constraints-check
mini:
	mkdir -p $(MINI_WORK)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/tests/cases/mini/config.mk \
	  WORK_HOME=$(MINI_WORK) NUM_CORES=4 $(MINI_ODB) > $(MINI_WORK)/make.log 2>&1 || { tail -n 30 $(MINI_WORK)/make.log; exit 1; }

# The reduced core's constraints in every mode, held to the specification's
# limits, and the flow's own SDC, which signoff does not read.
SMALL_PLACED := build/core_small/brotula/results/3_place.odb
constraints-check:
	signoff run signoff/core.toml --early $(SMALL_PLACED) -D design=core_small -D variant=brotula
	python3 tools/check_flow_sdc.py --odb $(SMALL_PLACED) --sdc tests/cases/core/constraints/core.sdc \
	  --limits signoff/core.limits.toml --liberty $$($(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/core_small/config.mk print-SLOW_LIB_FILES | tail -n 1 | sed 's/^[A-Z_]*: *//')

faults:
	python3 tools/mutate.py run

# The unit tests, the faults they must catch, the smoke test and the reduced core's flow run side by
# side, and the checks on the placed core follow the flow. Every make inside a lane runs one job at a
# time, because ORFS's stages must not overlap.
UNIT_FAULTS := python3 -m pytest -q -x -p no:cacheprovider tests/unit
lane = started=$$(date +%s); $(1); echo "$@: $$(( $$(date +%s) - started )) s"

.PHONY: ci-lanes ci-unit ci-unit-faults ci-smoke ci-core ci-constraints ci-core-faults
ci: mini
	$(MAKE) freeze-check
	$(MAKE) lint
	$(MAKE) reset-paths
	$(MAKE) -j 4 --output-sync=target ci-lanes

ci-lanes: ci-unit ci-unit-faults ci-smoke ci-constraints ci-core-faults

ci-unit:
	$(call lane,$(UNIT_TESTS))

# The unit suite took 19 min 40 s beside the other lanes on one machine of
# this project's kind, so the fault runner's default of 900 s per check named
# the unchanged tree as timed out; each check of this lane gets 2700 s.
ci-unit-faults:
	$(call lane,python3 tools/mutate.py run --jobs 2 --timeout 2700 --check "$(UNIT_FAULTS)")

ci-smoke:
	$(call lane,$(MAKE) -j 1 -C tests/cases/core smoke CONFIG=small)

ci-core:
	$(call lane,$(MAKE) -j 1 core-small-ci PLAN=1)

ci-constraints: ci-core
	$(call lane,$(MAKE) -j 1 constraints-check)

ci-core-faults: ci-core
	$(call lane,python3 tools/mutate.py run --jobs 2 --except-check "$(UNIT_FAULTS)")

# RELEASE RUNS
# The baseline, brotula with its committed seed and with each of RELEASE_SEEDS, through the whole
# flow, signoff and brotula check, side by side. Each brotula run is then held to the bars against
# the baseline. The plan's time is read off its log, up to the end of its last step. brotula check
# is run on the baseline too and reported, but the stock placement is not held to the planner's
# rules: at 1255 / 690 ps its replay left one pocket between two arrays at 1.3% occupancy.
RELEASE_SEEDS ?= 2 3
RELEASE_CORES ?= 4
RELEASE_BASELINE := release-replay
RELEASE_CANDIDATES := release-brotula $(addprefix release-seed,$(RELEASE_SEEDS))
RELEASE_RUNS := $(RELEASE_BASELINE) $(RELEASE_CANDIDATES)
SIGNOFF_GROUPS := routing,drc,lvs,placement,macros,grid,timing,equiv

.PHONY: core-release release-run-$(RELEASE_BASELINE) release-run-release-brotula
core-release:
	$(MAKE) --no-print-directory -j $(words $(RELEASE_RUNS)) $(addprefix release-run-,$(RELEASE_RUNS))
	$(MAKE) --no-print-directory release-bars

# The verdict of the release runs, from what each run's judge wrote: the bars of each brotula run
# against the baseline, signoff's status of every run and brotula check of each brotula run.
# It fails on any of them, after all are printed.
RELEASE_SIGNOFF ?= build/signoff
RELEASE_FLOW ?= build/core
.PHONY: release-bars
release-bars:
	set +e; failed=0; \
	for run in $(RELEASE_CANDIDATES); do \
	  folder=$(RELEASE_SIGNOFF)/core-$$run; \
	  if [ ! -d $$folder ]; then echo "bars, $$run: FAIL ($$folder is missing)"; failed=1; continue; fi; \
	  seconds=$$(sed -nE 's/^brotula: plan: .* done at ([0-9]+) s$$/\1/p' $(RELEASE_FLOW)/$$run/plan.log 2>/dev/null | tail -n 1); \
	  [ -n "$$seconds" ] || { echo "bars, $$run: FAIL (no plan time in $(RELEASE_FLOW)/$$run/plan.log)"; failed=1; }; \
	  python3 tools/figures.py compare --baseline $(RELEASE_SIGNOFF)/core-$(RELEASE_BASELINE)/figures.json \
	    --candidate $$folder/figures.json $${seconds:+--plan-seconds $$seconds} > $$folder/bars.txt; \
	  status=$$?; cat $$folder/bars.txt; \
	  [ $$status = 0 ] || { echo "bars, $$run: FAIL (figures.py compare exit $$status)"; failed=1; }; \
	done; \
	for run in $(RELEASE_RUNS); do \
	  status=$$(cat $(RELEASE_SIGNOFF)/core-$$run/signoff.status 2>/dev/null || echo missing); \
	  echo "signoff, $$run: $$status"; [ "$$status" = pass ] || failed=1; \
	  if [ -e $(RELEASE_SIGNOFF)/core-$$run/figures.status ]; then cat $(RELEASE_SIGNOFF)/core-$$run/figures.status; failed=1; fi; \
	done; \
	echo "brotula check, $(RELEASE_BASELINE) (stock placement, not held to it): $$(cat $(RELEASE_SIGNOFF)/core-$(RELEASE_BASELINE)/brotula-check.status 2>/dev/null || echo missing)"; \
	for run in $(RELEASE_CANDIDATES); do \
	  status=$$(cat $(RELEASE_SIGNOFF)/core-$$run/brotula-check.status 2>/dev/null || echo missing); \
	  echo "brotula check, $$run: $$status"; [ "$$status" = pass ] || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "release: every bar and check passed"; else echo "release: FAIL"; fi; \
	exit $$failed

release-run-$(RELEASE_BASELINE):
	$(FLOW) DESIGN=core VARIANT=replay PLACEMENT=tests/cases/core/placements/stock-h1.5.tcl \
	  RUN=$(RELEASE_BASELINE) NUM_CORES=$(RELEASE_CORES) full
	$(call release_judge,$(RELEASE_BASELINE))

release-run-release-brotula:
	$(FLOW) DESIGN=core VARIANT=brotula RUN=release-brotula NUM_CORES=$(RELEASE_CORES) full
	$(call release_judge,release-brotula)

release-run-release-seed%:
	$(FLOW) DESIGN=core VARIANT=brotula RUN=release-seed$* SEED=$* NUM_CORES=$(RELEASE_CORES) full
	$(call release_judge,release-seed$*)

# The congestion reports of every route whose result the flow keeps: the global route step's first
# route, its three incremental routes after repair (flow/core/grt_pre.tcl) and the full route before
# detailed routing, whose guides detailed routing takes (flow/core/drt_pre.tcl).
KEPT_ROUTES := congestion congestion_post_repair_design congestion_post_repair_timing \
  congestion_post_recover_power congestion_route

# Signoff's checks that bear on a routed layout, whose verdict the figures carry and whose exit status
# is kept (signoff/pending is its only waiver), brotula check with the congestion reports of the
# kept routes, dated by the tree step's database that the routes started from, and the run's figures.
# Each status is written down and judged by core-release, so that one run's failure still leaves the
# others judged.
release_judge = \
	if signoff run signoff/core.toml -j $(RELEASE_CORES) --only $(SIGNOFF_GROUPS) -D design=core -D variant=$(1) \
	  --out build/signoff/core-$(1); then status=pass; else status="fail (exit $$?)"; fi; \
	echo "$$status" > build/signoff/core-$(1)/signoff.status; \
	if python3 -m brotula check --odb build/core/$(1)/results/6_final.odb --placed build/core/$(1)/results/4_cts.odb \
	  $(foreach report,$(KEPT_ROUTES),--congestion build/core/$(1)/reports/$(report).rpt) --settings flow/core/brotula.toml \
	  --out build/signoff/core-$(1)/brotula-check; then echo pass; else echo fail; fi > build/signoff/core-$(1)/brotula-check.status; \
	python3 tools/figures.py run --run build/core/$(1) --signoff build/signoff/core-$(1) \
	  --check build/signoff/core-$(1)/brotula-check/check.json --json build/signoff/core-$(1)/figures.json \
	  || echo "figures.py run failed (exit $$?)" > build/signoff/core-$(1)/figures.status

# SIGNOFF
SIGNOFF_DESIGN ?= core_small
SIGNOFF_RUN ?= base-h$(SMALL_HALO)
core-signoff-early:
	signoff run signoff/core.toml -j 8 -D design=$(SIGNOFF_DESIGN) -D variant=$(SIGNOFF_RUN) \
	  --early build/$(SIGNOFF_DESIGN)/$(SIGNOFF_RUN)/results/3_place.odb

core-signoff:
	signoff run signoff/core.toml -j 8 -D design=$(SIGNOFF_DESIGN) -D variant=$(SIGNOFF_RUN)
