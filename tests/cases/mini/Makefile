ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/tb/mini
MINI_V  ?= mini.v
SEED    ?= 1
JOBS    ?= 2

# The array model is the core's, so both blocks simulate the same fakeram7_64x21
MODELS  := ../core/models/fakeram7_64x21.sv
SOURCES := $(abspath $(MINI_V) $(MODELS) tb/tb_mini.sv)

.PHONY: test clean FORCE

test: $(BUILD)/obj/Vtb_mini
	$(BUILD)/obj/Vtb_mini +verilator+seed+$(SEED) +verilator+rand+reset+2

# The list is rewritten only when it changes, so pointing MINI_V elsewhere rebuilds the bench
# even when the other sources are older than the last build.
$(BUILD)/sources: FORCE
	mkdir -p $(BUILD)
	echo '$(SOURCES)' | cmp -s - $@ || echo '$(SOURCES)' > $@

$(BUILD)/obj/Vtb_mini: $(MINI_V) $(MODELS) tb/tb_mini.sv $(BUILD)/sources
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --top-module tb_mini \
	  --Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/verilate.log 2>&1 \
	  || (tail -n 30 $(BUILD)/verilate.log; exit 1)

clean:
	rm -rf $(BUILD)
