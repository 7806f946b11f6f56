RESET_LEVELS := cru cru_order cru_slice
RESET_DIR := build/reset
RESET_TIMEOUT ?= 300

RESET_MODELS := tb/models/asap7_icg.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
RESET_DOCS := doc/interface.rst doc/partitions.rst
reset_bench = $(if $(filter cru,$(1)),cru_reset_x_tb,partition_reset_x_tb)

.PHONY: reset-x $(addprefix reset-x-,$(RESET_LEVELS)) test-reset-x

reset-x: $(addprefix reset-x-,$(RESET_LEVELS))

# run_reset LEVEL,DIR,RTL: the reset bench of LEVEL in DIR on the RTL files
# RTL, in four states from all registers unknown; leaves the exit status in
# DIR/status and the log in DIR/reset.log
define run_reset
mkdir -p $(2)
python3 tests/reset/reset_ports.py $(1) $(RESET_DOCS) $(2)/reset_ports.svh
start=$$(date +%s); \
  timeout $(RESET_TIMEOUT) poppy sim --threads 1 --build-threads 2 --timescale 1ps/1ps -I $(2) \
    $(RESET_MODELS) $(3) tests/reset/$(call reset_bench,$(1)).sv --top $(call reset_bench,$(1)) \
    > $(2)/reset.log 2>&1; \
  echo $$? > $(2)/status; \
  echo "$(1): simulator exit $$(cat $(2)/status) in $$(( $$(date +%s) - start )) s"
endef

# A level passes when the simulator exits 0 and the log ends in RESET X PASS.
# A time-out (exit 124), a crash or a compile error fails.
reset_passed = test "$$(cat $(1)/status)" -eq 0 && test "$$(tail -1 $(1)/reset.log | cut -d: -f1)" = "RESET X PASS"

define reset_level
reset-x-$(1): tests/reset/reset_ports.py tests/reset/$(call reset_bench,$(1)).sv $(RESET_DOCS) $(RESET_MODELS) \
    $(call level_json,$(1)) $(call level_files,$(1))
	$$(call run_reset,$(1),$(RESET_DIR)/$(1),$(call level_files,$(1)))
	grep -E '^(rst|outputs|unknown|RESET|.*(error|Error|ERROR))' $(RESET_DIR)/$(1)/reset.log | head -40
	$$(call reset_passed,$(RESET_DIR)/$(1))
endef
$(foreach level,$(RESET_LEVELS),$(eval $(call reset_level,$(level))))

# The check must fail on the top with the enable bit's reset removed (the
# check ports' ready is unknown once the banks are ready) and on the slice
# with the reset of the tag initialization's state removed (rsp_ready stays
# unknown).
test-reset-x: tests/reset/reset_ports.py tests/reset/cru_reset_x_tb.sv tests/reset/partition_reset_x_tb.sv \
    tests/cases/reset_removed.py $(RESET_DOCS) $(RESET_MODELS) $(call level_files,cru)
	mkdir -p $(RESET_DIR)/cases
	python3 tests/cases/reset_removed.py rtl/cru_config.sv $(RESET_DIR)/cases/cru_config.sv cfg_enable
	$(call run_reset,cru,$(RESET_DIR)/cases/enable,$(subst rtl/cru_config.sv,$(RESET_DIR)/cases/cru_config.sv,$(call level_files,cru)))
	grep -E '^(unknown|RESET)' $(RESET_DIR)/cases/enable/reset.log
	if $(call reset_passed,$(RESET_DIR)/cases/enable); then echo "the reset check passed an enable bit without reset"; exit 1; fi
	test "$$(cat $(RESET_DIR)/cases/enable/status)" -eq 1
	grep -q '^unknown chk0_ready at ' $(RESET_DIR)/cases/enable/reset.log
	python3 tests/cases/reset_removed.py rtl/cru_bank.sv $(RESET_DIR)/cases/cru_bank.sv init_active
	$(call run_reset,cru_slice,$(RESET_DIR)/cases/init,$(subst rtl/cru_bank.sv,$(RESET_DIR)/cases/cru_bank.sv,$(call level_files,cru_slice)))
	grep -E '^(unknown|RESET)' $(RESET_DIR)/cases/init/reset.log
	if $(call reset_passed,$(RESET_DIR)/cases/init); then echo "the reset check passed a tag initialization without reset"; exit 1; fi
	test "$$(cat $(RESET_DIR)/cases/init/status)" -eq 1
	grep -q '^unknown rsp_ready at ' $(RESET_DIR)/cases/init/reset.log
	echo "the reset check failed on both registers without reset, as it must"
