SCAN_LEVELS := cru_slice cru_order cru cru_slice_b0 cru_b0 cru_b0_eco
SCAN_DIR := build/scan
SCAN_THREADS ?= 2
SCAN_TIMEOUT ?= 900

SCAN_MODELS := $(SCAN_DIR)/models/asap7_L.v $(SCAN_DIR)/models/asap7_SL.v
SCAN_BENCH_MODELS := tb/models/asap7_icg.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
SCAN_BENCH := tests/scan/scan_chain_check.sv tests/scan/scan_shift_tb.sv tests/scan/scan_bench.py

# netlists and stitch logs that each level's check reads
scan_levels_of = $(if $(filter cru,$(1)),cru cru_order cru_slice,$(if $(filter cru_b0 cru_b0_eco,$(1)),$(1) cru_order cru_slice_b0,$(1)))
# The ECO keeps the chains that the B0 top stitched.
stitch_level = $(if $(filter cru_b0_eco,$(1)),cru_b0,$(1))
scan_netlists = $(foreach level,$(call scan_levels_of,$(1)),$(SCAN_DIR)/$(level)/netlist.v)
scan_logs = $(foreach level,$(call scan_levels_of,$(1)),$(SCAN_DIR)/$(level)/stitch.log)

.PHONY: scan-shift $(addprefix scan-shift-,$(SCAN_LEVELS)) test-scan-shift

scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))

# Run-time copies of the kit's cell models with the Vt suffixes of the
# netlists, without the cells that the bench models itself.
$(SCAN_MODELS) &: tests/scan/cell_models.py $(SCAN_BENCH_MODELS)
	python3 tests/scan/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(SCAN_DIR)/models $(SCAN_BENCH_MODELS)

# The layout may be rebuilt while a check runs, so each level's netlist and
# stitch log are copied first. A stitch log newer than the netlist means that
# placement has run again and the netlist is not yet rewritten. The rules name
# each netlist explicitly, so that make never takes it for an intermediate
# file and deletes it.
define scan_copy
$(SCAN_DIR)/$(1)/netlist.v: build/$(1)/6_eco.v
	mkdir -p $$(@D)
	test build/$(call stitch_level,$(1))/3_1_place_global.log -ot build/$(1)/6_eco.v || \
	  { echo "build/$(call stitch_level,$(1))/3_1_place_global.log is newer than build/$(1)/6_eco.v"; exit 1; }
	cp build/$(call stitch_level,$(1))/3_1_place_global.log $(SCAN_DIR)/$(1)/stitch.log
	cp build/$(1)/6_eco.v $$@

$(SCAN_DIR)/$(1)/stitch.log: $(SCAN_DIR)/$(1)/netlist.v
	test -s $$@
endef
$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_copy,$(level))))

# run_scan MODULE,DIR,NETLISTS,LOGS: the bench of the level whose module is
# MODULE in DIR, on the netlist files NETLISTS (the level's first) and the
# stitch logs LOGS; leaves the exit status in DIR/status and the log in
# DIR/scan.log
define run_scan
mkdir -p $(2)
python3 tests/scan/scan_bench.py $(1) $(firstword $(3)) $(2) $(4)
start=$$(date +%s); \
  timeout $(SCAN_TIMEOUT) poppy sim --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
    -nospecify --timescale 1ns/10ps -I $(2) $(SCAN_MODELS) $(SCAN_BENCH_MODELS) $(3) \
    tests/scan/scan_chain_check.sv tests/scan/scan_shift_tb.sv --top scan_shift_tb \
    > $(2)/scan.log 2>&1; \
  echo $$? > $(2)/status; \
  echo "$(1): simulator exit $$(cat $(2)/status) in $$(( $$(date +%s) - start )) s"
endef

# A level passes when the simulator exits 0 and the log ends in SCAN PASS
# with one passing line for every chain of the stitch reports. A time-out
# (exit 124), a crash or a compile error fails.
scan_passed = test "$$(cat $(1)/status)" -eq 0 && \
  chains=$$(sed -n 's/^localparam int CHAINS = \([0-9]*\);/\1/p' $(1)/scan_chains.svh) && \
  test "$$(grep -c '^chain [0-9]*: .*: PASS$$' $(1)/scan.log)" -eq "$$chains" && \
  test "$$(tail -1 $(1)/scan.log)" = "SCAN PASS: $$chains chains"

define scan_level
scan-shift-$(1): $(SCAN_MODELS) $(SCAN_BENCH) $(call scan_netlists,$(1)) $(call scan_logs,$(1))
	$$(call run_scan,$(call level_design,$(1)),$(SCAN_DIR)/$(1)/run,$(call scan_netlists,$(1)),$(call scan_logs,$(1)))
	grep -E '^(chain [0-9]+:|SCAN|.*(error|Error|ERROR))' $(SCAN_DIR)/$(1)/run/scan.log | head -40
	$$(call scan_passed,$(SCAN_DIR)/$(1)/run)
endef
$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_level,$(level))))

# The check must fail on a slice netlist with one scan input left open (an
# unknown value comes out of one chain) and on one with two scan inputs
# exchanged (chains of the wrong length).
test-scan-shift: $(SCAN_MODELS) $(SCAN_BENCH) $(SCAN_DIR)/cru_slice/netlist.v $(SCAN_DIR)/cru_slice/stitch.log \
    tests/cases/scan_chain_broken.py
	mkdir -p $(SCAN_DIR)/cases
	python3 tests/cases/scan_chain_broken.py cut $(SCAN_DIR)/cru_slice/netlist.v $(SCAN_DIR)/cases/link_cut.v
	$(call run_scan,cru_slice,$(SCAN_DIR)/cases/link_cut,$(SCAN_DIR)/cases/link_cut.v,$(SCAN_DIR)/cru_slice/stitch.log)
	grep -E '^(chain [0-9]+:|SCAN)' $(SCAN_DIR)/cases/link_cut/scan.log
	if $(call scan_passed,$(SCAN_DIR)/cases/link_cut); then echo "the scan check passed a cut chain link"; exit 1; fi
	test "$$(cat $(SCAN_DIR)/cases/link_cut/status)" -eq 1
	test "$$(grep -c '^chain [0-9]*: .* [1-9][0-9]* unknown samples, .*: FAIL$$' $(SCAN_DIR)/cases/link_cut/scan.log)" -eq 1
	test "$$(grep -c ': PASS$$' $(SCAN_DIR)/cases/link_cut/scan.log)" -eq 4
	python3 tests/cases/scan_chain_broken.py swap $(SCAN_DIR)/cru_slice/netlist.v $(SCAN_DIR)/cases/links_swapped.v
	$(call run_scan,cru_slice,$(SCAN_DIR)/cases/links_swapped,$(SCAN_DIR)/cases/links_swapped.v,$(SCAN_DIR)/cru_slice/stitch.log)
	grep -E '^(chain [0-9]+:|SCAN)' $(SCAN_DIR)/cases/links_swapped/scan.log
	if $(call scan_passed,$(SCAN_DIR)/cases/links_swapped); then echo "the scan check passed two exchanged chain links"; exit 1; fi
	test "$$(cat $(SCAN_DIR)/cases/links_swapped/status)" -eq 1
	grep -E '^chain [0-9]+: length [0-9]+ \(stitch report [0-9]+\)' $(SCAN_DIR)/cases/links_swapped/scan.log | \
	  awk '{ if ($$4 != $$7 + 0) wrong++ } END { exit wrong == 0 }' || { echo "no chain of the wrong length"; exit 1; }
	echo "the scan check failed on the cut link and on the exchanged links, as it must"

include tools/reset.mk
