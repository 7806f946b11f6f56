SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/rtl_order/unit
SEED ?= 1
VERILATOR_FLAGS := --binary --timing --timescale 1ps/1ps -Wno-fatal --x-initial unique --x-assign unique -j 2
RTL ?= $(ROOT)/rtl
RTL_FILES := $(shell sed -e 's|^\.\./\.\./\.\./rtl/|$(RTL)/|' -e 's|^\.\./\.\./\.\./|$(ROOT)/|' rtl.f)

.PHONY: all lint smoke

all: lint smoke

lint:
	verilator --lint-only -Wall --top-module cru_order lint.vlt $(RTL_FILES)

smoke:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --assert --Mdir $(BUILD)/smoke --top-module cru_order_smoke_tb \
	  $(RTL_FILES) cru_order_smoke_tb.sv
	$(BUILD)/smoke/Vcru_order_smoke_tb +verilator+seed+$(SEED) +verilator+rand+reset+2 | tee $(BUILD)/smoke.log
	grep -qx 'BENCH PASS' $(BUILD)/smoke.log
