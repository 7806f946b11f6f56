FLAT_THREADS ?= 2
FLAT_TIMEOUT ?= 900
FLAT_MODES := func shift
FLAT_CORNERS := slow typical fast
FLAT_DIR := build/flat
FLAT_NETLISTS := $(foreach level,$(A0_LEVELS),build/$(level)/6_final.v)
FLAT_LAYOUT_SUMS := $(foreach level,$(A0_LEVELS),$(FLAT_DIR)/$(level).layout.sums)
# B0: its top and slice with cru_order, timed in a folder of their own
FLAT_B0_DIR := build/flat_b0
FLAT_B0_LEVELS := $(B0_TOP) cru_order $(filter-out $(B0_TOP),$(B0_LEVELS))
FLAT_B0_NETLISTS := $(foreach level,$(FLAT_B0_LEVELS),build/$(level)/6_final.v)
# B0 as delivered: the ECO's top with the B0 slice and cru_order
FLAT_ECO_DIR := build/flat_b0_eco
FLAT_ECO_LEVELS := $(B0_ECO) cru_order $(filter-out $(B0_TOP),$(B0_LEVELS))
FLAT_ECO_NETLISTS := $(foreach level,$(FLAT_ECO_LEVELS),build/$(level)/6_final.v)

.PHONY: flat-parasitics flat-timing flat-timing-b0 flat-timing-b0-eco test-flat-timing slvt-share slvt-share-b0 slvt-share-b0-eco test-slvt-share

# The final netlist and SPEF files of a level are written again when the sum
# of its final database or of the stage script changes. The database is
# never a prerequisite, so that these targets cannot start the layout flow.
# A database rewritten while the stage reads it fails the stage.
define flat_parasitics
$(FLAT_DIR)/$(1).layout.sums: FORCE
	@mkdir -p $$(@D)
	@test -f build/$(1)/6_final.odb || { echo "no final layout build/$(1)/6_final.odb"; exit 1; }
	@sha256sum build/$(1)/6_final.odb flow/stages/6_parasitics.tcl > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/6_final.v build/$(1)/6_final.slow.spef build/$(1)/6_final.typical.spef build/$(1)/6_final.fast.spef &: $(FLAT_DIR)/$(1).layout.sums
	rm -f build/$(1)/6_final.v build/$(1)/6_final.*.spef
	LEVEL=$(1) timeout $(FLAT_TIMEOUT) laypnr -threads $(FLAT_THREADS) -no_splash -exit flow/stages/6_parasitics.tcl \
	  > $(FLAT_DIR)/$(1).parasitics.log 2>&1 || { tail -20 $(FLAT_DIR)/$(1).parasitics.log; rm -f build/$(1)/6_final.v build/$(1)/6_final.*.spef; exit 1; }
	sha256sum --quiet -c $$< || { echo "build/$(1)/6_final.odb changed while it was read"; rm -f build/$(1)/6_final.v build/$(1)/6_final.*.spef; exit 1; }
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call flat_parasitics,$(level))))

flat-parasitics: $(FLAT_NETLISTS)

# run_flat_timing MODE,CORNER,FOLDER,SETTINGS: one flat timing session in the
# router, which leaves its exit status in FOLDER/status for the summary
run_flat_timing = rm -rf $(3) && mkdir -p $(3) && \
  { $(4) SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_DIR=$(3) timeout $(FLAT_TIMEOUT) \
    laypnr -threads $(FLAT_THREADS) -no_splash -exit scripts/flat_timing.tcl > $(3)/run.log 2>&1; \
    echo $$? > $(3)/status; }

flat_runs := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode).$(corner)))

# Every mode and corner is timed before the summary judges them, so that
# one failing run still leaves the figures of the others.
flat-timing: $(FLAT_NETLISTS)
	@start=$$(date +%s); \
	$(foreach run,$(flat_runs),$(call run_flat_timing,$(basename $(run)),$(subst .,,$(suffix $(run))),$(FLAT_DIR)/runs/$(run)); echo "$(run) exit $$(cat $(FLAT_DIR)/runs/$(run)/status)";) \
	echo "flat timing runs: $$(( $$(date +%s) - start )) s"
	python3 scripts/flat_timing_summary.py $(FLAT_DIR)/summary.txt $(addprefix $(FLAT_DIR)/runs/,$(flat_runs)) \
	  $(addprefix --layout ,$(FLAT_LAYOUT_SUMS)) --top-sums build/cru/2_floorplan.sums \
	  $(foreach block,$(PARTITIONS),--view-sums build/$(block)/views/$(block).sums)

flat-timing-b0: $(FLAT_B0_NETLISTS)
	@start=$$(date +%s); \
	$(foreach run,$(flat_runs),$(call run_flat_timing,$(basename $(run)),$(subst .,,$(suffix $(run))),$(FLAT_B0_DIR)/runs/$(run),FLAT_TOP=$(B0_TOP) FLAT_SLICE=$(filter-out $(B0_TOP),$(B0_LEVELS))); echo "$(run) exit $$(cat $(FLAT_B0_DIR)/runs/$(run)/status)";) \
	echo "flat timing runs: $$(( $$(date +%s) - start )) s"
	python3 scripts/flat_timing_summary.py $(FLAT_B0_DIR)/summary.txt $(addprefix $(FLAT_B0_DIR)/runs/,$(flat_runs)) \
	  $(foreach level,$(FLAT_B0_LEVELS),--layout $(FLAT_DIR)/$(level).layout.sums) --top-sums build/$(B0_TOP)/2_floorplan.sums \
	  --view-sums build/cru_order/views/cru_order.sums --view-sums build/$(filter-out $(B0_TOP),$(B0_LEVELS))/views/cru_slice.sums

# The ECO's top was not laid out again, so its views are those of the B0
# top's floorplan.
flat-timing-b0-eco: $(FLAT_ECO_NETLISTS)
	@start=$$(date +%s); \
	$(foreach run,$(flat_runs),$(call run_flat_timing,$(basename $(run)),$(subst .,,$(suffix $(run))),$(FLAT_ECO_DIR)/runs/$(run),FLAT_TOP=$(B0_ECO) FLAT_SLICE=$(filter-out $(B0_TOP),$(B0_LEVELS))); echo "$(run) exit $$(cat $(FLAT_ECO_DIR)/runs/$(run)/status)";) \
	echo "flat timing runs: $$(( $$(date +%s) - start )) s"
	python3 scripts/flat_timing_summary.py $(FLAT_ECO_DIR)/summary.txt $(addprefix $(FLAT_ECO_DIR)/runs/,$(flat_runs)) \
	  $(foreach level,$(FLAT_ECO_LEVELS),--layout $(FLAT_DIR)/$(level).layout.sums) --top-sums build/$(B0_TOP)/2_floorplan.sums \
	  --view-sums build/cru_order/views/cru_order.sums --view-sums build/$(filter-out $(B0_TOP),$(B0_LEVELS))/views/cru_slice.sums

# The check must fail on six bad inputs: the parasitics of u_slice2 left
# out, the main clock 100 ps shorter than the specification's, and the clock
# pin of u_slice2 held at 500 ps of latency, each at the slow corner in func;
# a top laid out on another version of the slice's LEF view; and a latency
# report without its line for every register on clk, or with an unread one.
test-flat-timing: $(FLAT_NETLISTS)
	rm -rf $(FLAT_DIR)/cases
	mkdir -p $(FLAT_DIR)/cases
	$(call run_flat_timing,func,slow,$(FLAT_DIR)/cases/no_slice2_spef,FLAT_LEAVE_OUT=u_slice2)
	if python3 scripts/flat_timing_summary.py $(FLAT_DIR)/cases/no_slice2_spef.txt $(FLAT_DIR)/cases/no_slice2_spef \
	  > /dev/null; then echo "flat timing passed a run without the parasitics of u_slice2"; exit 1; fi
	grep '^FAIL no_slice2_spef: [0-9]* loaded nets without parasitics' $(FLAT_DIR)/cases/no_slice2_spef.txt
	! grep -q 'could not run' $(FLAT_DIR)/cases/no_slice2_spef.txt
	sed 's/^  set clock_period 714$$/  set clock_period 614/' constraints/cru.sdc > $(FLAT_DIR)/cases/tight_clock.sdc
	grep -q '^  set clock_period 614$$' $(FLAT_DIR)/cases/tight_clock.sdc
	$(call run_flat_timing,func,slow,$(FLAT_DIR)/cases/tight_clock,FLAT_SDC=$(FLAT_DIR)/cases/tight_clock.sdc)
	if python3 scripts/flat_timing_summary.py $(FLAT_DIR)/cases/tight_clock.txt $(FLAT_DIR)/cases/tight_clock \
	  > /dev/null; then echo "flat timing passed a clock of 614 ps"; exit 1; fi
	grep '^FAIL tight_clock: setup WNS' $(FLAT_DIR)/cases/tight_clock.txt
	! grep -q 'could not run' $(FLAT_DIR)/cases/tight_clock.txt
	awk '/cru_slice\/views\/cru_slice\.lef$$/ { $$1 = "0000000000000000000000000000000000000000000000000000000000000000" } { print $$1 "  " $$2 }' \
	  build/cru/2_floorplan.sums > $(FLAT_DIR)/cases/other_slice_view.sums
	if python3 scripts/flat_timing_summary.py $(FLAT_DIR)/cases/other_slice_view.txt $(FLAT_DIR)/cases/tight_clock \
	  $(addprefix --layout ,$(FLAT_LAYOUT_SUMS)) --top-sums $(FLAT_DIR)/cases/other_slice_view.sums \
	  $(foreach block,$(PARTITIONS),--view-sums build/$(block)/views/$(block).sums) > /dev/null; then \
	  echo "flat timing passed a top laid out on another slice view"; exit 1; fi
	grep '^FAIL layouts: the top was laid out on another version of build/cru_slice/views/cru_slice.lef$$' \
	  $(FLAT_DIR)/cases/other_slice_view.txt
	{ cat constraints/cru.sdc; echo 'set_clock_latency 500 -clock clk [get_pins u_slice2/clk]'; } \
	  > $(FLAT_DIR)/cases/late_slice2.sdc
	$(call run_flat_timing,func,slow,$(FLAT_DIR)/cases/late_slice2,FLAT_SDC=$(FLAT_DIR)/cases/late_slice2.sdc)
	if python3 scripts/flat_timing_summary.py $(FLAT_DIR)/cases/late_slice2.txt $(FLAT_DIR)/cases/late_slice2 \
	  > /dev/null; then echo "flat timing passed u_slice2 clocked at 500 ps"; exit 1; fi
	grep '^registers clk u_slice2 [0-9]* 500.0 500.0 500.0 0.0$$' $(FLAT_DIR)/cases/late_slice2/clock_latency
	grep '^FAIL late_slice2: clk skew [0-9.]* ps over [0-9]* registers exceeds the bound .* u_slice2 500.0' \
	  $(FLAT_DIR)/cases/late_slice2.txt
	! grep -q 'could not run' $(FLAT_DIR)/cases/late_slice2.txt
	rm -rf $(FLAT_DIR)/cases/no_clk_latency $(FLAT_DIR)/cases/unread_latency
	cp -r $(FLAT_DIR)/cases/late_slice2 $(FLAT_DIR)/cases/no_clk_latency
	sed -i '/^registers clk all /d' $(FLAT_DIR)/cases/no_clk_latency/clock_latency
	if python3 scripts/flat_timing_summary.py $(FLAT_DIR)/cases/no_clk_latency.txt $(FLAT_DIR)/cases/no_clk_latency \
	  > /dev/null; then echo "flat timing passed a latency report without clk"; exit 1; fi
	grep '^FAIL no_clk_latency: .*/clock_latency lacks the registers of clk$$' $(FLAT_DIR)/cases/no_clk_latency.txt
	cp -r $(FLAT_DIR)/cases/late_slice2 $(FLAT_DIR)/cases/unread_latency
	sed -i 's/^\(registers clk top [0-9]*\) [0-9.]*/\1 ---/' $(FLAT_DIR)/cases/unread_latency/clock_latency
	if python3 scripts/flat_timing_summary.py $(FLAT_DIR)/cases/unread_latency.txt $(FLAT_DIR)/cases/unread_latency \
	  > /dev/null; then echo "flat timing passed an unread latency line"; exit 1; fi
	grep '^FAIL unread_latency: unread line in .*/clock_latency: registers clk top [0-9]* ---' \
	  $(FLAT_DIR)/cases/unread_latency.txt
	echo "flat timing failed on the six bad inputs, as it must"

slvt-share: $(FLAT_NETLISTS)
	python3 scripts/slvt_share.py $(FLAT_DIR)/slvt_share.txt cru $(FLAT_NETLISTS)

slvt-share-b0: $(FLAT_B0_NETLISTS)
	python3 scripts/slvt_share.py $(FLAT_DIR)/slvt_share_b0.txt cru build/$(filter-out $(B0_TOP),$(B0_LEVELS))/6_final.v \
	  build/cru_order/6_final.v build/$(B0_TOP)/6_final.v

slvt-share-b0-eco: $(FLAT_ECO_NETLISTS)
	python3 scripts/slvt_share.py $(FLAT_DIR)/slvt_share_b0_eco.txt cru build/$(filter-out $(B0_TOP),$(B0_LEVELS))/6_final.v \
	  build/cru_order/6_final.v build/$(B0_ECO)/6_final.v

# The check must fail on a copy of the slice netlist with every LVT cell
# renamed to its SLVT twin.
test-slvt-share: $(FLAT_NETLISTS)
	mkdir -p $(FLAT_DIR)/cases
	sed 's/^ \([A-Za-z0-9_]*\)_ASAP7_75t_L / \1_ASAP7_75t_SL /' build/cru_slice/6_final.v > $(FLAT_DIR)/cases/cru_slice_all_slvt.v
	if python3 scripts/slvt_share.py $(FLAT_DIR)/cases/slvt_share.txt cru build/cru/6_final.v build/cru_order/6_final.v \
	  $(FLAT_DIR)/cases/cru_slice_all_slvt.v; then echo "the SLVT check passed a slice of SLVT cells only"; exit 1; fi
	grep '^cru_slice .* 100.0%  FAIL' $(FLAT_DIR)/cases/slvt_share.txt
	grep '^cru whole .*  FAIL' $(FLAT_DIR)/cases/slvt_share.txt
	! grep -q 'cannot read' $(FLAT_DIR)/cases/slvt_share.txt
	echo "SLVT check failed on the all-SLVT slice, as it must"
