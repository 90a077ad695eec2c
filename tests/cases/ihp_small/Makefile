ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/tb/ihp_small
RTL_DIR ?= rtl
SEED    ?= 1
JOBS    ?= 2

RTL     := $(RTL_DIR)/ihp_small_code_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
MODELS  := $(wildcard models/*.sv)
SOURCES := $(abspath $(RTL) $(MODELS) tb/tb_ihp_small.sv)

.PHONY: lint test reset-paths clean FORCE

lint:
	verilator --lint-only -Wall --top-module ihp_small rtl/*.sv models/*.sv

test: $(BUILD)/obj/Vtb_ihp_small
	$(BUILD)/obj/Vtb_ihp_small +verilator+seed+$(SEED) +verilator+rand+reset+2

# The list is rewritten only when it changes, so pointing RTL_DIR elsewhere rebuilds the bench
# even when the other sources are older than the last build.
$(BUILD)/sources: FORCE
	mkdir -p $(BUILD)
	echo '$(SOURCES)' | cmp -s - $@ || echo '$(SOURCES)' > $@

$(BUILD)/obj/Vtb_ihp_small: $(RTL) $(MODELS) tb/tb_ihp_small.sv $(BUILD)/sources
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --top-module tb_ihp_small \
	  --Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/verilate.log 2>&1 \
	  || (tail -n 30 $(BUILD)/verilate.log; exit 1)

reset-paths:
	python3 $(ROOT)/tools/reset_paths.py --top ihp_small $(addprefix --model ,$(MODELS)) $(RTL)

clean:
	rm -rf $(BUILD)
