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

# Reset runs of the top's bench in poppy. The start runs are given a random
# two-state start of every register of the design, one seed each, and the
# others run in four states. A run passes when poppy exits 0 within
# RESET_RUN_TIMEOUT and the last line is BENCH PASS. Run with -j3 -k to have
# three at once and every run judged.
RESET_RUN_DIR := build/cru/sim/reset
RESET_RUN_TIMEOUT ?= 300
RESET_START_SEEDS := 1 2 3 4 5
RESET_RUNS := domains sweep start $(addprefix start_random_,$(RESET_START_SEEDS))

reset_run_test = reset_$(firstword $(subst _, ,$(1)))
reset_run_seed = $(if $(filter start_random_%,$(1)),$(patsubst start_random_%,%,$(1)),$(SIM_SEED))
reset_run_start = $(if $(filter start_random_%,$(1)),--two-state=random:$(call reset_run_seed,$(1)) --two-state-module cru)

.PHONY: reset-tests $(addprefix reset-run-,$(RESET_RUNS))

reset-tests: $(addprefix reset-run-,$(RESET_RUNS))

$(addprefix reset-run-,$(RESET_RUNS)): reset-run-%:
	mkdir -p $(RESET_RUN_DIR)
	start=$$(date +%s); \
	  timeout $(RESET_RUN_TIMEOUT) poppy sim $(call level_files,cru) -f tb/cru_tb.f -I tb --top cru_tb --threads 1 --build-threads 2 \
	    $(call reset_run_start,$*) --seed $(call reset_run_seed,$*) +test=$(call reset_run_test,$*) +seed=$(call reset_run_seed,$*) \
	    > $(RESET_RUN_DIR)/$*.log 2>&1; status=$$?; \
	  grep -m 5 -E 'BENCH (ERROR|FAIL)' $(RESET_RUN_DIR)/$*.log; \
	  echo "reset run $*: exit $$status after $$(( $$(date +%s) - start )) s, $$(tail -1 $(RESET_RUN_DIR)/$*.log)"; \
	  test $$status -eq 0 && test "$$(tail -1 $(RESET_RUN_DIR)/$*.log)" = "BENCH PASS"
