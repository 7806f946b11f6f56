SIM_SEED ?= 1
SIM_TESTS := $(shell python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_DIR := build/cru/sim

.PHONY: sim $(addprefix sim-,$(SIM_TESTS))

sim: $(addprefix sim-,$(SIM_TESTS))

# The top's bench on the RTL in poppy, in four states. A run passes when poppy
# exits 0, which it does not after an $error or a failed assertion, and the last
# line is BENCH PASS.
$(addprefix sim-,$(SIM_TESTS)): sim-%:
	mkdir -p $(SIM_DIR)
	poppy sim $(call level_files,cru) -f tb/cru_tb.f -I tb --top cru_tb --seed $(SIM_SEED) +test=$* \
	  > $(SIM_DIR)/$*.log 2>&1; status=$$?; \
	  grep -m 5 -E 'ERROR|BENCH (ERROR|FAIL)' $(SIM_DIR)/$*.log; tail -1 $(SIM_DIR)/$*.log; \
	  test $$status -eq 0 && test "$$(tail -1 $(SIM_DIR)/$*.log)" = "BENCH PASS"

# cru_order's smoke bench in poppy, in four states
UNIT_ORDER_DIR := build/rtl_order/unit
.PHONY: unit-order-four-state
unit-order-four-state:
	mkdir -p $(UNIT_ORDER_DIR)
	poppy sim $(shell sed -e 's|^\.\./\.\./\.\./||' tests/unit/order/rtl.f) tests/unit/order/cru_order_smoke_tb.sv \
	  --top cru_order_smoke_tb --seed $(SIM_SEED) --threads 2 > $(UNIT_ORDER_DIR)/smoke_four_state.log 2>&1; status=$$?; \
	  tail -1 $(UNIT_ORDER_DIR)/smoke_four_state.log; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(UNIT_ORDER_DIR)/smoke_four_state.log
