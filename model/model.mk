MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_CHECK := $(MODEL_DIR)/check.sh

# message model: two checks and one free, one check and two frees, a main reset
MESSAGE_RUNS := \
  "messages_checks pass CHECKS=2 FREES=1 SERIALS=1" \
  "messages_frees pass HAZARD_PORT=0 ERRORS=0" \
  "messages_reset pass FREES=1 SERIALS=2 RESETS=1" \
  "messages_fault1 acknowledge_before CHECKS=2 FREES=1 SERIALS=1 FAULT=1" \
  "messages_fault2 acknowledge_before CHECKS=2 FREES=1 SERIALS=1 FAULT=2" \
  "messages_fault3 miss_entry_data HAZARD_PORT=0 ERRORS=0 FAULT=3" \
  "messages_fault4 miss_entry_data HAZARD_PORT=0 ERRORS=0 FAULT=4" \
  "messages_fault5 acknowledge_before HAZARD_PORT=0 ERRORS=0 FAULT=5" \
  "messages_fault6 acknowledged_bumps CHECKS=2 FREES=1 SERIALS=1 FAULT=6" \
  "messages_fault7 every_request_completes CHECKS=2 FREES=1 SERIALS=1 FAULT=7" \
  "messages_fault8 acknowledge_before HAZARD_PORT=0 ERRORS=0 FAULT=8"

# bank model: two ways, one way, the port at full rate, a main reset
BANK_RUNS := \
  "bank_ways pass" \
  "bank_eviction pass WAYS=1" \
  "bank_port pass KEEPS=1 WAIT_CREDITS=7 WAITERS=7 BUMPS=0" \
  "bank_reset pass WAIT_CREDITS=2 WAITERS=2 RESETS=1" \
  "bank_fault1 cached_word FAULT=1" \
  "bank_fault2 closes_in_the_same FAULT=2" \
  "bank_fault3 SRAM_read_and_write FAULT=3" \
  "bank_fault4 starved KEEPS=1 BUMPS=0 FAULT=4" \
  "bank_fault5 no_bump_lost WAYS=1 FAULT=5"

# the expected text uses _ for a space so that each run stays one word list
define model_runs
  failed=0; passed=0; \
  for run in $(2); do \
    set -- $$run; name=$$1; expect=$$(echo $$2 | tr _ ' '); shift 2; \
    if $(MODEL_CHECK) $(1) $$name "$$expect" "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
  done; \
  echo "$(1): $$passed passed, $$failed failed"; \
  test $$failed -eq 0
endef

.PHONY: model model-messages model-bank

model: model-messages model-bank

model-messages:
	@$(call model_runs,cru_messages,$(MESSAGE_RUNS))

model-bank:
	@$(call model_runs,cru_bank,$(BANK_RUNS))
