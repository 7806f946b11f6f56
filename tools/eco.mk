ECO_THREADS ?= 2
ECO_TIMEOUT ?= 300
ECO_SYNTH := build/$(ECO_LEVEL)
ECO_BENCH_TEST ?= apb
ECO_EXPECTED := eco/$(ECO_NAME)/difference.expected

# the top's RTL and bench files under a source root
eco_rtl = $(addprefix $(1)/,$(call level_files,cru))
bench_key = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"][sys.argv[2]]))' design.json $(1))
eco_bench_files = $(addprefix $(1)/,$(call bench_key,files))
eco_bench = $(call eco_bench_files,$(1)) $(addprefix -I $(1)/,$(call bench_key,inc))

.PHONY: eco eco-synth eco-equiv eco-difference eco-bench eco-reset-x test-eco test-eco-equiv test-eco-difference

eco: eco-source eco-unit-registers eco-synth eco-equiv eco-difference eco-bench eco-reset-x

test-eco: test-eco-source test-eco-equiv test-eco-difference

# run_eco_synth FILES,OUT: the top from FILES, with the script, constraints,
# libraries and black boxes of the top's own synthesis
define run_eco_synth
mkdir -p $(2)
rm -rf $(2)/1_synth_stages $(2)/synth_run.json
SYNTH_TOP=cru SYNTH_FILES="$(1)" SYNTH_SDC=constraints/cru.sdc \
  SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_cru)" SYNTH_LIBS="$(SYNTH_LIBS)" \
  SYNTH_OUT=$(2) SYNTH_THREADS=$(ECO_THREADS) \
  gatesyn --run-record $(2)/synth_run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }
awk -f tools/synth_counts.awk $(2)/synth_cells.txt > $(2)/synth_counts.txt
endef

eco-synth: $(ECO_SYNTH)/1_synth.v

$(ECO_SYNTH)/1_synth.v: $(ECO_SOURCE)/design.json tools/synth.tcl tools/synth_counts.awk constraints/cru.sdc $(SYNTH_LIBS)
	$(call run_eco_synth,$(call eco_rtl,$(ECO_SOURCE)),$(ECO_SYNTH))
	cat $(ECO_SYNTH)/synth_counts.txt

# run_eco_equiv NETLIST,DIR: the netlist against the patched RTL with the
# top's own job at ECO_THREADS solver threads and the synthesis stages of the
# patched netlist as hints; leaves the exit status in DIR/status
define run_eco_equiv
rm -rf $(2)
mkdir -p $(2)/in/lib
cp $(SYNTH_LIBS) $(2)/in/lib/
cp $(1) $(2)/in/net.v
cp -r $(ECO_SYNTH)/1_synth_stages $(2)/in/stages
sed 's/^threads: .*/threads: $(ECO_THREADS)/' tools/eqcheck/cru.yaml > $(2)/job.yaml
grep -qx 'threads: $(ECO_THREADS)' $(2)/job.yaml
gatesyn ref --top cru $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_cru)) \
  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(call eco_rtl,$(ECO_SOURCE)) \
  > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
cd $$(realpath $(2)) && start=$$(date +%s) && \
  { eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > status; } && \
  echo "$(notdir $(1)) eqcheck exit $$(cat status) in $$(( $$(date +%s) - start )) s" | tee result.txt && \
  grep -m1 'Verdict:' eqcheck.out | sed 's/.*Verdict: //' | tee -a result.txt
endef

eco-equiv: $(ECO_SYNTH)/1_synth.v tools/eqcheck/cru.yaml
	$(call run_eco_equiv,$(ECO_SYNTH)/1_synth.v,$(ECO_SYNTH)/equiv)
	test "$$(cat $(ECO_SYNTH)/equiv/status)" -eq 0

# The proof must fail for the base netlist, whose ID is A0's.
test-eco-equiv: $(ECO_SYNTH)/1_synth.v build/cru/1_synth.v tools/eqcheck/cru.yaml
	$(call run_eco_equiv,build/cru/1_synth.v,$(ECO_DIR)/cases/equiv_base)
	status=$$(cat $(ECO_DIR)/cases/equiv_base/status); \
	  if [ "$$status" -eq 0 ]; then echo "the patched RTL was proved equal to the base netlist"; exit 1; fi; \
	  if [ "$$status" -ne 1 ]; then echo "the check gave exit $$status, not a difference"; exit 1; fi
	grep -q 'Verdict: NOT-EQUIVALENT' $(ECO_DIR)/cases/equiv_base/eqcheck.out
	grep -m2 'Found difference for PO' $(ECO_DIR)/cases/equiv_base/eqcheck.out
	echo "the proof failed for the base netlist, as it must"

# run_eco_difference BASE,PATCHED,DIR: eqcheck of two netlists of the top,
# register by register from the first cycle, and the list of the points that
# differ in DIR/difference.txt; leaves the status of the list's check in
# DIR/difference.status. The black boxes' ports come from the reference of
# the base RTL.
define run_eco_difference
rm -rf $(3)/difference_work $(3)/difference.txt $(3)/difference.status
mkdir -p $(3)/difference_work/in/lib
cp $(SYNTH_LIBS) $(3)/difference_work/in/lib/
cp $(1) $(3)/difference_work/in/base.v
cp $(2) $(3)/difference_work/in/patched.v
cp tools/eqcheck/cru_b0_eco_difference.yaml $(3)/difference_work/job.yaml
gatesyn ref --top cru $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_cru)) \
  -o $(3)/difference_work/in/ref.v $(call level_files,cru) \
  > $(3)/difference_work/ref.log 2>&1 || { tail -20 $(3)/difference_work/ref.log; exit 1; }
cd $$(realpath $(3)/difference_work) && start=$$(date +%s) && \
  { eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > status; } && \
  echo "difference: eqcheck exit $$(cat status) in $$(( $$(date +%s) - start )) s"
python3 tools/eco_difference.py --report $(3)/difference_work/report.json --status $$(cat $(3)/difference_work/status) \
  --expected $(ECO_EXPECTED) --base $(1) --patched $(2) > $(3)/difference.txt; \
  echo $$? > $(3)/difference.status; cat $(3)/difference.txt
endef

eco-difference: build/cru/1_synth.v $(ECO_SYNTH)/1_synth.v tools/eco_difference.py tools/eqcheck/cru_b0_eco_difference.yaml $(ECO_EXPECTED)
	$(call run_eco_difference,build/cru/1_synth.v,$(ECO_SYNTH)/1_synth.v,$(ECO_DIR))
	test "$$(cat $(ECO_DIR)/difference.status)" -eq 0

# The list must fail for a copy whose ID also changes bit 2, which adds
# response_data[2], and for the base netlist against itself.
test-eco-difference: build/cru/1_synth.v $(ECO_PATCH) $(ECO_FILES) tools/synth.tcl constraints/cru.sdc $(SYNTH_LIBS) \
    tools/eco_difference.py tools/eqcheck/cru_b0_eco_difference.yaml $(ECO_EXPECTED)
	mkdir -p $(ECO_DIR)/cases
	sed "s/32'h4352_5502;/32'h4352_5506;/" $(ECO_PATCH) > $(ECO_DIR)/cases/bit2.patch
	! cmp -s $(ECO_PATCH) $(ECO_DIR)/cases/bit2.patch
	$(call copy_patched,$(ECO_DIR)/cases/bit2/src,$(ECO_DIR)/cases/bit2.patch)
	$(call run_eco_synth,$(call eco_rtl,$(ECO_DIR)/cases/bit2/src),$(ECO_DIR)/cases/bit2/synth)
	$(call run_eco_difference,build/cru/1_synth.v,$(ECO_DIR)/cases/bit2/synth/1_synth.v,$(ECO_DIR)/cases/bit2)
	test "$$(cat $(ECO_DIR)/cases/bit2/difference.status)" -eq 1
	grep -qx 'Points whose function differs (3):' $(ECO_DIR)/cases/bit2/difference.txt
	grep -qx 'FAIL unexpected difference: register u_apb_bridge.response_data\[2\]' $(ECO_DIR)/cases/bit2/difference.txt
	test "$$(grep -c '^FAIL' $(ECO_DIR)/cases/bit2/difference.txt)" -eq 1
	$(call run_eco_difference,build/cru/1_synth.v,build/cru/1_synth.v,$(ECO_DIR)/cases/same)
	test "$$(cat $(ECO_DIR)/cases/same/difference.status)" -eq 1
	grep -qx 'Points whose function differs (0):' $(ECO_DIR)/cases/same/difference.txt
	test "$$(grep -c '^FAIL expected difference missing: ' $(ECO_DIR)/cases/same/difference.txt)" -eq 2
	test "$$(grep -c '^FAIL' $(ECO_DIR)/cases/same/difference.txt)" -eq 2
	echo "the difference check failed on the copy that changes bit 2 and on the unchanged netlist, as it must"

# run_eco_bench NAME,RTL,BENCH: the register run of the top's bench on the RTL
# of the source root RTL with the bench of the source root BENCH; leaves the
# simulator's exit status in NAME.status beside the log
define run_eco_bench
start=$$(date +%s); \
  timeout $(ECO_TIMEOUT) poppy sim --threads 1 --build-threads $(ECO_THREADS) $(call eco_rtl,$(2)) $(call eco_bench,$(3)) \
    --top cru_tb --seed $(SIM_SEED) +test=$(ECO_BENCH_TEST) > $(ECO_DIR)/bench/$(1).log 2>&1; \
  echo $$? > $(ECO_DIR)/bench/$(1).status; \
  echo "$(1): simulator exit $$(cat $(ECO_DIR)/bench/$(1).status) in $$(( $$(date +%s) - start )) s, $$(tail -1 $(ECO_DIR)/bench/$(1).log)"
endef

# bench_passed NAME
bench_passed = test "$$(cat $(ECO_DIR)/bench/$(1).status)" -eq 0 && test "$$(tail -1 $(ECO_DIR)/bench/$(1).log)" = "BENCH PASS"

# bench_failed_on_id NAME,READ,EXPECTED: the run failed, and every error that
# the bench gave is an ID read of READ (by name, or by its byte address 0x0fc
# in the back-to-back chains), one of them against EXPECTED
bench_failed_on_id = log=$(ECO_DIR)/bench/$(1).log; \
  errors=$$(grep -c '^BENCH ERROR ' $$log); \
  reads=$$(grep -c -E "^BENCH ERROR cycle [0-9]+: (ID.* reads|.*: read [0-9]+ of 'h0fc gave) 'h$(2)\b" $$log); \
  test "$$(cat $(ECO_DIR)/bench/$(1).status)" -eq 1 && test $$errors -gt 0 && test $$errors -eq $$reads \
    && grep -q "^BENCH FAIL: $$errors errors in test $(ECO_BENCH_TEST)$$" $$log \
    && grep -q "^BENCH ERROR cycle [0-9]*: ID reads 'h$(2), expected 'h$(3)$$" $$log

# Both the frozen and the patched pair must pass. Each bench must also fail
# on the other RTL, on ID reads alone, which shows the value that each RTL
# gives.
eco-bench: $(ECO_SOURCE)/design.json $(call level_files,cru) $(call bench_key,files)
	rm -rf $(ECO_DIR)/bench
	mkdir -p $(ECO_DIR)/bench
	$(call run_eco_bench,frozen,.,.)
	$(call run_eco_bench,patched,$(ECO_SOURCE),$(ECO_SOURCE))
	$(call run_eco_bench,frozen_bench_patched_rtl,$(ECO_SOURCE),.)
	$(call run_eco_bench,patched_bench_frozen_rtl,.,$(ECO_SOURCE))
	@status=0; \
	if $(call bench_passed,frozen); then echo "PASS frozen RTL with the frozen bench"; \
	  else echo "FAIL frozen RTL with the frozen bench"; status=1; fi; \
	if $(call bench_passed,patched); then echo "PASS patched RTL with the patched bench"; \
	  else echo "FAIL patched RTL with the patched bench"; status=1; fi; \
	if $(call bench_failed_on_id,frozen_bench_patched_rtl,$(ECO_ID_PATCHED),$(ECO_ID_FROZEN)); then \
	  echo "PASS the frozen bench fails on the patched RTL on ID alone: $$errors reads of 'h$(ECO_ID_PATCHED)"; \
	  else echo "FAIL the frozen bench on the patched RTL did not fail on ID reads of 'h$(ECO_ID_PATCHED) alone"; status=1; fi; \
	if $(call bench_failed_on_id,patched_bench_frozen_rtl,$(ECO_ID_FROZEN),$(ECO_ID_PATCHED)); then \
	  echo "PASS the patched bench fails on the frozen RTL on ID alone: $$errors reads of 'h$(ECO_ID_FROZEN)"; \
	  else echo "FAIL the patched bench on the frozen RTL did not fail on ID reads of 'h$(ECO_ID_FROZEN) alone"; status=1; fi; \
	grep '^BENCH ERROR' $(ECO_DIR)/bench/*.log | head -20; \
	exit $$status

eco-reset-x: $(ECO_SOURCE)/design.json tests/reset/reset_ports.py tests/reset/cru_reset_x_tb.sv $(RESET_DOCS) $(RESET_MODELS)
	$(call run_reset,cru,$(ECO_DIR)/reset_x,$(call eco_rtl,$(ECO_SOURCE)))
	grep -E '^(rst|outputs|unknown|RESET|.*(error|Error|ERROR))' $(ECO_DIR)/reset_x/reset.log | head -40
	$(call reset_passed,$(ECO_DIR)/reset_x)
