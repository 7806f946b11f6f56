SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/rtl_top/unit
SEED ?= 1
VERILATOR_FLAGS := --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-INITIALDLY --x-initial unique --x-assign unique -j 2

PACKAGE := $(ROOT)/rtl/cru_pkg.sv
RTL ?= $(ROOT)/rtl
REGISTERS := $(RTL)/cru_sync.sv $(RTL)/cru_reset.sv $(RTL)/cru_apb_bridge.sv \
  $(RTL)/cru_event_counter.sv $(RTL)/cru_config.sv
CROSSBAR := $(RTL)/cru_crossbar.sv

.PHONY: all registers crossbar lint

all: lint registers crossbar

registers:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/registers --top-module cru_registers_tb \
	  $(PACKAGE) $(REGISTERS) cru_registers_tb.sv
	for half in 357 4999 7919; do \
	  $(BUILD)/registers/Vcru_registers_tb +verilator+seed+$(SEED) +verilator+rand+reset+2 +clk_half_ps=$$half \
	    | tee $(BUILD)/registers_$$half.log && grep -qx 'BENCH PASS' $(BUILD)/registers_$$half.log || exit 1; \
	done

crossbar:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/crossbar --top-module cru_crossbar_tb \
	  $(PACKAGE) $(CROSSBAR) cru_crossbar_tb.sv
	$(BUILD)/crossbar/Vcru_crossbar_tb +verilator+seed+$(SEED) +verilator+rand+reset+2 | tee $(BUILD)/crossbar.log
	grep -qx 'BENCH PASS' $(BUILD)/crossbar.log

# The whole top is linted, and a warning fails only where it falls in the
# top's own files.
OWN := cru|cru_reset|cru_apb_bridge|cru_config|cru_event_counter|cru_crossbar
MODELS := $(ROOT)/tb/models/asap7_icg.sv $(ROOT)/tb/models/fakeram_256x128.sv $(ROOT)/tb/models/fakeram_256x64.sv

lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-fatal --top-module cru lint.vlt $(PACKAGE) \
	  $(filter-out $(PACKAGE),$(wildcard $(RTL)/*.sv)) $(MODELS) 2>&1 | tee $(BUILD)/lint.log
	! grep -E '^%(Error|Warning-[A-Z]+: [^ ]*rtl/($(OWN))\.sv)' $(BUILD)/lint.log
