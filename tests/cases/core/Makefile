CONFIG ?= small
ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/rtl/$(CONFIG)
SEED   ?= 1
STALL  ?= 30
JOBS   ?= 4

ifeq ($(CONFIG),full)
  PARAMS ?= XLEN=64 NREGS=16 DC_WAYS=4 DC_BANKS=4 IC_WAYS=2 IC_BANKS=2 BHT_ENABLE=1
else ifeq ($(CONFIG),small)
  PARAMS ?= XLEN=32 NREGS=16 DC_WAYS=1 DC_BANKS=1 IC_WAYS=1 IC_BANKS=1 BHT_ENABLE=0
else
  $(error CONFIG must be small or full)
endif

XLEN        := $(patsubst XLEN=%,%,$(filter XLEN=%,$(PARAMS)))
NREGS       := $(patsubst NREGS=%,%,$(filter NREGS=%,$(PARAMS)))
RTL         := rtl/core_pkg.sv $(filter-out rtl/core_pkg.sv,$(wildcard rtl/*.sv))
MODELS      := $(wildcard models/*.sv)
POKE_ADDR   := 80100
POKE_VALUE  := 5a5a5a5a12345678

.PHONY: smoke lint reset-paths program clean

smoke: $(BUILD)/obj/Vtb_core program
	cd $(BUILD) && ./obj/Vtb_core +verilator+seed+$(SEED) +verilator+rand+reset+2 +stall=$(STALL) \
	  +image=smoke.hex +trace=smoke.trace +memory=smoke.mem \
	  +poke_address=$(POKE_ADDR) +poke_value=$(POKE_VALUE)

program: $(BUILD)/smoke.trace

$(BUILD)/smoke.hex: sw/smoke.s sw/asm.py
	mkdir -p $(BUILD)
	python3 sw/asm.py sw/smoke.s --xlen $(XLEN) -o $@ --symbols $(BUILD)/smoke.sym

$(BUILD)/smoke.trace: $(BUILD)/smoke.hex sw/iss.py
	python3 sw/iss.py $< --xlen $(XLEN) --nregs $(NREGS) --trace $@ --memory $(BUILD)/smoke.mem \
	  --poke 1:0x$(POKE_ADDR):0x$(POKE_VALUE)

$(BUILD)/obj/Vtb_core: $(RTL) $(MODELS) tb/tb_core.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --top-module tb_core \
	  $(addprefix -G,$(PARAMS)) --Mdir $(BUILD)/obj $(RTL) $(MODELS) tb/tb_core.sv > $(BUILD)/verilate.log 2>&1 \
	  || (tail -n 30 $(BUILD)/verilate.log; exit 1)

# UNUSEDSIGNAL is waived: address and entry buses are passed whole and each unit takes its own fields
lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module core $(addprefix -G,$(PARAMS)) $(RTL) $(MODELS)

reset-paths:
	python3 $(ROOT)/tools/reset_paths.py --top core --no-synthesis-define $(addprefix --param ,$(PARAMS)) \
	  $(addprefix --model ,$(MODELS)) $(RTL)

clean:
	rm -rf $(BUILD)
