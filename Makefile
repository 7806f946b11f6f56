.DEFAULT_GOAL := all
SHELL := /bin/bash

A0_LEVELS := cru_slice cru_order cru
B0_TOP := cru_b0
B0_LEVELS := cru_slice_b0 $(B0_TOP)
LAYOUT_LEVELS := $(A0_LEVELS) $(B0_LEVELS)
PARTITIONS := cru_slice cru_order
# B0 as delivered: its base top changed in metal by the revision-ID ECO
B0_ECO := cru_b0_eco
ECO_FOLDER := eco/b0_revision_id

# A B0 level is laid out from the netlist, constraints and module of its A0
# level.
level_design = $(patsubst %_b0,%,$(patsubst %_b0_eco,%,$(1)))

-include tools/synth.mk tools/sim.mk tools/equiv.mk tools/scan.mk tools/flat.mk model/model.mk tests/mutants/mutants.mk
include tools/layout.mk tools/handoff.mk
-include eco/eco.mk tools/eco.mk

.PHONY: all FORCE floorplan place floorplan-check test-floorplan-check test-final-report
.PHONY: $(foreach level,$(LAYOUT_LEVELS),$(level)-floorplan $(level)-place $(level)-cts $(level)-grt $(level)-route $(level)-eco $(level)-final $(level)-check)
.PHONY: $(B0_ECO)-eco $(B0_ECO)-final

all: place floorplan-check test-floorplan-check

FORCE:

# Each stage keeps the checksums of its inputs in build/LEVEL/STAGE.sums. The
# file is rewritten only when a sum changes, so a stage is redone when the
# content of an input changes and not when only its date does.
update_sums = mkdir -p $(@D) && sha256sum $(1) > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

flow_library := $(wildcard flow/lib/*.tcl)
# The top's timing repairs read the partitions' views at every stage, so
# the views are inputs of every stage of the top.
level_flow = $(call level_script,$(1),setup) constraints/$(call level_design,$(1)).sdc $(flow_library) $(call block_views,$(1))
level_script = $(sort flow/$(1)/$(2).tcl flow/$(call level_design,$(1))/$(2).tcl)
# the partitions' levels of a top
top_blocks = $(if $(filter cru,$(1)),$(PARTITIONS),$(if $(filter $(B0_TOP) $(B0_ECO),$(1)),cru_order cru_slice_b0))
block_layouts = $(foreach block,$(call top_blocks,$(1)),build/$(block)/6_final.gds)
# a B0 level's pins are compared with the floorplan of its A0 level
a0_floorplan = $(if $(filter $(1),$(B0_LEVELS)),build/$(call level_design,$(1))/2_floorplan.odb)
block_views = $(foreach block,$(call top_blocks,$(1)),$(addprefix build/$(block)/views/$(call level_design,$(block)),.lef .slow.lib .typical.lib .fast.lib))

# The last stage of a level, on its 6_eco database: fill, the GDS, the
# final extraction and report, and a partition's views.
define final_stages
build/$(1)/6_final.sums: build/$(1)/6_eco.odb flow/stages/6_final.tcl $(call level_flow,$(1)) FORCE
	@$$(call update_sums,$$(filter-out FORCE,$$^))

build/$(1)/6_final.odb: build/$(1)/6_final.sums
	$$(call run_layout,$(1),6_final)

# The DEF is written beside the database by the stage's recipe. The GDS
# names the database too, because on the DEF alone a rebuilt layout kept
# the GDS of the run before.
build/$(1)/6_final.def: build/$(1)/6_final.odb

build/$(1)/6_final.gds: build/$(1)/6_final.odb build/$(1)/6_final.def flow/stages/6_gds.tcl flow/stages/gds.py $(call block_layouts,$(1))
	$$(call run_gds,$(1))

# The last report times the final layout on the parasitics of its DEF.
build/$(1)/6_final.spef: build/$(1)/6_final.odb build/$(1)/6_final.def flow/stages/6_extract.tcl
	$$(call run_extraction,$(1))

build/$(1)/reports/6_report.summary: build/$(1)/6_final.odb build/$(1)/6_final.spef flow/stages/6_report.tcl $(call level_flow,$(1))
	$$(call run_layout,$(1),6_report)

$(1)-final: build/$(1)/6_final.gds build/$(1)/reports/6_report.summary $(if $(filter $(call level_design,$(1)),$(PARTITIONS)),build/$(1)/views/$(call level_design,$(1)).lef)
endef

define layout_stages
build/$(1)/2_floorplan.sums: build/$(call level_design,$(1))/1_synth.v $(call level_script,$(1),floorplan) flow/stages/2_floorplan.tcl $(call level_flow,$(1)) $(call block_views,$(1)) FORCE
	@$$(call update_sums,$$(filter-out FORCE,$$^))

build/$(1)/3_1_place_global.sums: build/$(1)/2_floorplan.odb flow/stages/3_1_place_global.tcl $(call level_flow,$(1)) FORCE
	@$$(call update_sums,$$(filter-out FORCE,$$^))

build/$(1)/3_place.sums: build/$(1)/3_1_place_global.odb flow/stages/3_place.tcl $(call level_flow,$(1)) FORCE
	@$$(call update_sums,$$(filter-out FORCE,$$^))

build/$(1)/4_cts.sums: build/$(1)/3_place.odb $(call level_script,$(1),clock) flow/stages/4_cts.tcl $(call level_flow,$(1)) FORCE
	@$$(call update_sums,$$(filter-out FORCE,$$^))

build/$(1)/5_1_grt.sums: build/$(1)/4_cts.odb flow/stages/5_1_grt.tcl $(call level_flow,$(1)) FORCE
	@$$(call update_sums,$$(filter-out FORCE,$$^))

build/$(1)/5_2_route.sums: build/$(1)/5_1_grt.odb flow/stages/5_2_route.tcl $(call level_flow,$(1)) FORCE
	@$$(call update_sums,$$(filter-out FORCE,$$^))

build/$(1)/6_eco.sums: build/$(1)/5_2_route.odb $(call level_script,$(1),eco) flow/stages/6_eco.tcl $(call level_flow,$(1)) FORCE
	@$$(call update_sums,$$(filter-out FORCE,$$^))

build/$(1)/%.odb: build/$(1)/%.sums
	$$(call run_layout,$(1),$$*)

build/$(1)/3_place.def: build/$(1)/3_place.odb

$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-place: build/$(1)/3_place.odb runs/$(1)_place.png
$(1)-cts: build/$(1)/4_cts.odb
$(1)-grt: build/$(1)/5_1_grt.odb
$(1)-route: build/$(1)/5_2_route.odb
$(1)-eco: build/$(1)/6_eco.odb

runs/$(1)_place.png: build/$(1)/3_place.odb flow/stages/picture.tcl
	BLOCK_LEFS="$(filter %.lef,$(call block_views,$(1)))" $$(call run_picture,build/$(1)/3_place.def,$$@,build/$(1)/picture.log)

build/$(1)/views/$(call level_design,$(1)).sums: build/$(1)/6_final.odb flow/stages/6_views.tcl $(call level_flow,$(1)) FORCE
	@$$(call update_sums,$$(filter-out FORCE,$$^))

build/$(1)/views/$(call level_design,$(1)).lef: build/$(1)/views/$(call level_design,$(1)).sums
	$$(call run_views,$(1),slow)
	$$(call run_views,$(1),typical)
	$$(call run_views,$(1),fast)

$(addprefix build/$(1)/views/$(call level_design,$(1)),.slow.lib .typical.lib .fast.lib): build/$(1)/views/$(call level_design,$(1)).lef

$(1)-check: build/$(1)/3_place.odb scripts/check_floorplan.tcl $(call a0_floorplan,$(1))
	$$(call run_floorplan_check,$(1),build/$(1)/3_place.def,build/$(1)/check_floorplan.log); \
	  status=$$$$?; grep -v '^\[INFO' build/$(1)/check_floorplan.log | grep -v '^read '; exit $$$$status
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_stages,$(level))))
$(foreach level,$(LAYOUT_LEVELS) $(B0_ECO),$(eval $(call final_stages,$(level))))

# B0's revision-ID ECO: spare cells of the routed B0 top rewired in metal
build/$(B0_ECO)/6_eco.sums: build/$(B0_TOP)/6_final.odb $(ECO_FOLDER)/eco.tcl flow/$(B0_TOP)/setup.tcl $(call level_flow,$(B0_ECO)) FORCE
	@$(call update_sums,$(filter-out FORCE,$^))

build/$(B0_ECO)/6_eco.odb: build/$(B0_ECO)/6_eco.sums
	$(call run_eco,$(B0_ECO),$(ECO_FOLDER)/eco.tcl)

$(B0_ECO)-eco: build/$(B0_ECO)/6_eco.odb

.PRECIOUS: build/%.odb build/%.sums

floorplan: $(foreach level,$(LAYOUT_LEVELS),$(level)-floorplan)
place: $(foreach level,$(LAYOUT_LEVELS),$(level)-place)
# every level is checked, and the target fails if any level fails
floorplan-check: $(foreach level,$(LAYOUT_LEVELS),build/$(level)/3_place.odb $(call a0_floorplan,$(level))) scripts/check_floorplan.tcl
	@status=0; for level in $(LAYOUT_LEVELS); do \
	  $(call run_floorplan_check,$$level,build/$$level/3_place.def,build/$$level/check_floorplan.log) || status=1; \
	  grep -v '^\[INFO' build/$$level/check_floorplan.log | grep -v '^read '; \
	done; exit $$status

# The check must fail on a top layout with the clock pin moved into the
# southern band, on a B0 slice with its first AXI4 pin moved to the east end
# of the row, on a B0 slice with buffers of 2% of its area added, and on a
# B0 slice with one spare input off its tie net.
test-floorplan-check: build/cru/3_place.odb build/cru_slice_b0/3_place.odb build/cru_slice/2_floorplan.odb \
    tests/cases/floorplan_pin_in_band.tcl tests/cases/floorplan_pin_reordered.tcl tests/cases/floorplan_cells_added.tcl \
    tests/cases/floorplan_spare_untied.tcl scripts/check_floorplan.tcl
	mkdir -p build/cru/cases
	$(call run_case,tests/cases/floorplan_pin_in_band.tcl,build/cru/3_place.def,build/cru/cases/pin_in_band.def,build/cru/cases/pin_in_band_edit.log)
	if $(call run_floorplan_check,cru,build/cru/cases/pin_in_band.def,build/cru/cases/pin_in_band.log); then \
	  echo "the floorplan check passed a pin in the band"; exit 1; fi
	grep '^FAIL band: 1 north, west or east pins' build/cru/cases/pin_in_band.log
	grep -c '^FAIL' build/cru/cases/pin_in_band.log | grep -qx 1 || { echo "the case failed for other reasons too"; exit 1; }
	mkdir -p build/cru_slice_b0/cases
	$(call run_case,tests/cases/floorplan_pin_reordered.tcl,build/cru_slice_b0/3_place.def,build/cru_slice_b0/cases/pin_reordered.def,build/cru_slice_b0/cases/pin_reordered_edit.log)
	if $(call run_floorplan_check,cru_slice_b0,build/cru_slice_b0/cases/pin_reordered.def,build/cru_slice_b0/cases/pin_reordered.log); then \
	  echo "the floorplan check passed a B0 pin out of A0's order"; exit 1; fi
	grep '^FAIL revision: 1 pins not where A0 has them' build/cru_slice_b0/cases/pin_reordered.log
	grep -c '^FAIL' build/cru_slice_b0/cases/pin_reordered.log | grep -qx 1 || { echo "the case failed for other reasons too"; exit 1; }
	$(call run_case,tests/cases/floorplan_cells_added.tcl,build/cru_slice_b0/3_place.def,build/cru_slice_b0/cases/cells_added.def,build/cru_slice_b0/cases/cells_added_edit.log)
	if $(call run_floorplan_check,cru_slice_b0,build/cru_slice_b0/cases/cells_added.def,build/cru_slice_b0/cases/cells_added.log); then \
	  echo "the floorplan check passed a B0 slice over 66%"; exit 1; fi
	grep '^FAIL utilization: .* B0 allows at most 66%' build/cru_slice_b0/cases/cells_added.log
	grep -c '^FAIL' build/cru_slice_b0/cases/cells_added.log | grep -qx 1 || { echo "the case failed for other reasons too"; exit 1; }
	$(call run_case,tests/cases/floorplan_spare_untied.tcl,build/cru_slice_b0/3_place.def,build/cru_slice_b0/cases/spare_untied.def,build/cru_slice_b0/cases/spare_untied_edit.log)
	if $(call run_floorplan_check,cru_slice_b0,build/cru_slice_b0/cases/spare_untied.def,build/cru_slice_b0/cases/spare_untied.log); then \
	  echo "the floorplan check passed a spare input off its tie net"; exit 1; fi
	grep '^FAIL spares: 1 problems, such as spare_axi_nand2_0/A is on spare_axi_high' build/cru_slice_b0/cases/spare_untied.log
	grep -c '^FAIL' build/cru_slice_b0/cases/spare_untied.log | grep -qx 1 || { echo "the case failed for other reasons too"; exit 1; }
	echo "floorplan check failed on the pin in the band, the B0 pin out of order, the B0 slice over 66% and the untied spare, as it must"

# The last report must stop on parasitics that leave out one routed net of
# cru_order.
test-final-report: build/cru_order/6_final.odb build/cru_order/6_final.spef tests/cases/spef_without_net.awk flow/stages/6_report.tcl flow/lib/report.tcl
	mkdir -p build/cru_order/cases/report
	ln -sf $(abspath build/cru_order/6_final.odb) build/cru_order/cases/report/6_final.odb
	awk -v net='chk_cap[85]' -f tests/cases/spef_without_net.awk build/cru_order/6_final.spef > build/cru_order/cases/report/6_final.spef
	if $(call run_report_case,cru_order,build/cru_order/cases/report); then \
	  echo "the last report passed parasitics without chk_cap[85]"; exit 1; fi
	grep 'routed nets without parasitics: 1, such as chk_cap\[85\]' build/cru_order/cases/report/6_report.log
	echo "the last report stopped on the missing net, as it must"

# Sign-off: every level rebuilt to its GDS, the whole sign-off run of each
# level, recorded in runs/signoff.csv, and then the project's own checks.
# A0, the B0 base and B0's ECO are signed off. The partitions of both
# revisions run side by side, then the tops, whose runs read their
# partitions' verdicts. Every part runs, and the target fails if any part
# fails or a level's verdict is other than SIGNOFF PASS. Each run's peak
# memory is written beside its log.
SIGNOFF_THREADS ?= 4
# The tops' runs are drc-bound and take most of the time. Two of them at 7
# threads peaked at 22.5 and 21.5 GB side by side, as B0 spare cells and
# revision-ID ECO records, so a third cannot join them on this machine: the
# A0 top and the B0 base run first, and the ECO after them with the threads
# of both.
SIGNOFF_TOP_THREADS ?= 7
SIGNOFF_LAST_TOP_THREADS ?= 14
# flags of every whole run; the release bars need a run of their own
# (make release), since a release compares its figures with the record
SIGNOFF_FLAGS ?= --record
SIGNOFF_PARTITIONS := $(PARTITIONS) $(filter-out $(B0_TOP),$(B0_LEVELS))
SIGNOFF_TOPS := cru $(B0_TOP)
SIGNOFF_LAST_TOPS := $(B0_ECO)
OWN_CHECKS := floorplan-check test-floorplan-check scan-shift test-scan-shift reset-x test-reset-x \
  flat-timing flat-timing-b0 flat-timing-b0-eco test-flat-timing slvt-share slvt-share-b0 slvt-share-b0-eco \
  test-slvt-share equiv-final-$(B0_ECO) eco test-eco compare-pins test-compare-pins

# run_signoff_group LEVELS,FLAGS,LOGS[,THREADS]: whole sign-off runs side by
# side; each leaves its log, exit status and peak memory in the folder LOGS
run_signoff_group = for level in $(1); do \
	  { scripts/peak_memory.sh $(3)/$$level.memory signoff run signoff/$$level.toml -j $(or $(4),$(SIGNOFF_THREADS)) $(2) \
	      > $(3)/$$level.log 2>&1; \
	    echo $$? > $(3)/$$level.status; } & \
	done; wait; \
	for level in $(1); do \
	  echo "$$level: $$(tail -1 $(3)/$$level.log) ($$(cat $(3)/$$level.memory 2>/dev/null))"; \
	  [ "$$(cat $(3)/$$level.status 2>/dev/null)" = 0 ] || status=1; \
	  tail -1 $(3)/$$level.log | grep -q 'SIGNOFF PASS' || status=1; \
	done

# what the sign-off configurations read besides the layouts: the ECO's
# patched copy and its synthesized netlist
SIGNOFF_INPUTS := $(foreach level,$(LAYOUT_LEVELS) $(B0_ECO),$(level)-final) eco-source eco-synth

.PHONY: signoff
signoff: $(SIGNOFF_INPUTS)
	@mkdir -p build/signoff_logs; rm -f build/signoff_logs/*.status build/signoff_logs/*.memory; status=0; \
	$(call run_signoff_group,$(SIGNOFF_PARTITIONS),$(SIGNOFF_FLAGS),build/signoff_logs); \
	$(call run_signoff_group,$(SIGNOFF_TOPS),$(SIGNOFF_FLAGS),build/signoff_logs,$(SIGNOFF_TOP_THREADS)); \
	$(call run_signoff_group,$(SIGNOFF_LAST_TOPS),$(SIGNOFF_FLAGS),build/signoff_logs,$(SIGNOFF_LAST_TOP_THREADS)); \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

# Release: the whole run of every level of both revisions with the release
# bars, on the layouts and record that make signoff left. Each writes its
# reports to build/release/LEVEL, so that the tops' runs still read the
# partitions' verdicts of make signoff.
.PHONY: release
release:
	@mkdir -p build/release_logs; rm -f build/release_logs/*.status build/release_logs/*.memory; status=0; \
	$(call run_signoff_group,$(SIGNOFF_PARTITIONS),--release --out build/release/$$level,build/release_logs); \
	$(call run_signoff_group,$(SIGNOFF_TOPS),--release --out build/release/$$level,build/release_logs,$(SIGNOFF_TOP_THREADS)); \
	$(call run_signoff_group,$(SIGNOFF_LAST_TOPS),--release --out build/release/$$level,build/release_logs,$(SIGNOFF_LAST_TOP_THREADS)); \
	exit $$status

# Hand-off
# Each revision names its top level and its partitions' levels. The module of
# a level is its name without the revision suffix, so the B0 slice level
# cru_slice_b0 hands off cru_slice. The netlist and SPEF files are those of
# the flat timing run, written from each level's final database.
REVISIONS := A0 B0
revision_top_A0 := cru
revision_partitions_A0 := cru_order cru_slice
# B0 is delivered as its ECO, a metal-only change on the B0 top's base
revision_top_B0 := $(B0_ECO)
revision_partitions_B0 := cru_order cru_slice_b0
revision_base_B0 := $(B0_TOP)
revision_eco_B0 := $(ECO_FOLDER)
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_FLAT_RUNS := func.slow func.typical func.fast shift.slow shift.fast
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
revision_levels = $(revision_top_$(1)) $(revision_partitions_$(1))
partition_modules = $(foreach level,$(revision_partitions_$(1)),$(call level_design,$(level)))
handoff_scripts := flow/stages/handoff_abstract.tcl scripts/handoff_block.tcl scripts/handoff_flat.tcl \
  scripts/handoff_gds.py scripts/handoff_manifest.py tests/cases/handoff_top.v

.PHONY: handoff $(addprefix handoff-,$(REVISIONS)) test-handoff compare-pins test-compare-pins

# levels that only a revision names get the netlist and SPEF rules too
$(foreach level,$(filter-out $(LAYOUT_LEVELS),$(sort $(foreach revision,$(REVISIONS),$(call revision_levels,$(revision))))),\
  $(eval $(call flat_parasitics,$(level))))

# handoff_revision REVISION: the views of one revision, each read back once
# by the tool that takes it, and the manifest written last
define handoff_revision
$(HANDOFF_DIR)/$(1)/manifest.rst: $(foreach level,$(call revision_levels,$(1)),build/$(level)/6_final.odb) .WAIT \
  build/$(revision_top_$(1))/6_final.gds \
  $(foreach level,$(call revision_levels,$(1)),build/$(level)/6_final.v $(foreach corner,$(HANDOFF_CORNERS),build/$(level)/6_final.$(corner).spef)) \
  $(handoff_scripts)
	@start=$$$$(date +%s); \
	folder=$(HANDOFF_DIR)/$(1); work=$(HANDOFF_DIR)/work/$(1); design=$(call level_design,$(revision_top_$(1))); \
	rm -rf $$$$folder $$$$work && mkdir -p $$$$folder $$$$work || exit 1; \
	echo "hand-off $(1): databases"; \
	sha256sum $(foreach level,$(call revision_levels,$(1)),build/$(level)/6_final.odb) > $$$$work/databases.sums || exit 1; \
	for level in $(call revision_levels,$(1)); do \
	  sha256sum --quiet -c $(FLAT_DIR)/$$$$level.layout.sums || { echo "build/$$$$level/6_final.v was written from another database"; exit 1; }; \
	done; \
	echo "hand-off $(1): GDS, netlists and SPEF"; \
	cp build/$(revision_top_$(1))/6_final.gds $$$$folder/$$$$design.gds || exit 1; \
	for level in $(call revision_levels,$(1)); do \
	  module=$$$${level%_b0_eco}; module=$$$${module%_b0}; \
	  cp build/$$$$level/6_final.v $$$$folder/$$$$module.v || exit 1; \
	  for corner in $(HANDOFF_CORNERS); do cp build/$$$$level/6_final.$$$$corner.spef $$$$folder/$$$$module.$$$$corner.spef || exit 1; done; \
	done; \
	echo "hand-off $(1): abstract"; \
	$(call run_handoff_abstract,$(revision_top_$(1)),$$$$folder,$$$$work/abstract.log) || { tail -30 $$$$work/abstract.log; exit 1; }; \
	for corner in $(HANDOFF_CORNERS); do \
	  echo "hand-off $(1): timing model at $$$$corner"; \
	  $(call run_handoff_flat,model,$$$$design,$(call partition_modules,$(1)),func,$$$$corner,$$$$folder,$$$$work/model_$$$$corner.log,$(revision_top_$(1))) \
	    || { tail -30 $$$$work/model_$$$$corner.log; exit 1; }; \
	done; \
	for mode in $(HANDOFF_MODES); do \
	  echo "hand-off $(1): $$$$mode constraints"; \
	  $(call run_handoff_flat,sdc,$$$$design,$(call partition_modules,$(1)),$$$$mode,slow,$$$$folder,$$$$work/sdc_$$$$mode.log,$(revision_top_$(1))) \
	    || { tail -30 $$$$work/sdc_$$$$mode.log; exit 1; }; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
	  echo "hand-off $(1): abstract and $$$$corner model on the small top"; \
	  $(call run_handoff_block,$$$$design,$$$$corner,$$$$folder,$$$$work/block_$$$$corner.log) \
	    || { tail -30 $$$$work/block_$$$$corner.log; exit 1; }; \
	done; \
	for run in $(HANDOFF_FLAT_RUNS); do \
	  echo "hand-off $(1): netlists, SPEF and SDC flat, $$$$run"; \
	  $(call run_handoff_flat,check,$$$$design,$(call partition_modules,$(1)),$$$${run%.*},$$$${run#*.},$$$$folder,$$$$work/flat_$$$$run.log) \
	    || { tail -30 $$$$work/flat_$$$$run.log; exit 1; }; \
	done; \
	for mode in $(HANDOFF_MODES); do \
	  written=$$$$(grep "^timing $$$$mode slow: " $$$$work/sdc_$$$$mode.log); \
	  read=$$$$(grep "^timing $$$$mode slow: " $$$$work/flat_$$$$mode.slow.log); \
	  if [ -z "$$$$written" ] || [ "$$$$written" != "$$$$read" ]; then \
	    echo "the written $$$$mode SDC times the block otherwise than the level's own constraints"; \
	    echo "own:     $$$$written"; echo "written: $$$$read"; exit 1; \
	  fi; \
	  echo "PASS $$$$design $$$$mode SDC, flat at slow as the level's own: $$$${read#timing $$$$mode slow: }" \
	    > $$$$work/sdc_$$$$mode.check; \
	done; \
	echo "hand-off $(1): GDS"; \
	$(HANDOFF_PYTHON) scripts/handoff_gds.py $$$$folder/$$$$design.gds --design $$$$design --netlist $$$$folder/$$$$design.v \
	  --lef $$$$folder/$$$$design.lef $(addprefix --partition ,$(call partition_modules,$(1))) \
	  > $$$$work/gds.log 2>&1 || { tail -30 $$$$work/gds.log; exit 1; }; \
	sha256sum --quiet -c $$$$work/databases.sums || { echo "a database changed while the hand-off was written"; exit 1; }; \
	python3 scripts/handoff_manifest.py $$$$folder --revision $(1) --design $$$$design --top-level $(revision_top_$(1)) \
	  $(if $(revision_eco_$(1)),--eco $(revision_eco_$(1)) --base build/$(revision_base_$(1))/6_final.odb) \
	  $(foreach level,$(revision_partitions_$(1)),--partition $(level):$(call level_design,$(level))) \
	  --databases $$$$work/databases.sums \
	  $$$$(for log in $$$$work/sdc_*.check $$$$work/block_*.log $$$$work/flat_*.log $$$$work/gds.log; do echo --readback $$$$log; done) \
	  || exit 1; \
	grep -h '^PASS' $$$$work/*.check $$$$work/block_*.log $$$$work/flat_*.log $$$$work/gds.log; \
	echo "hand-off $(1): $$$$(( $$$$(date +%s) - start )) s"

handoff-$(1): $(HANDOFF_DIR)/$(1)/manifest.rst
endef
$(foreach revision,$(REVISIONS),$(eval $(call handoff_revision,$(revision))))

handoff: $(addprefix handoff-,$(REVISIONS))

# The read-back checks must fail on an abstract without the pin chk0_valid,
# a func SDC that names the port apb_pselx, a slice SPEF with one net and
# a GDS whose slice cell is empty. Each case is a copy of the A0 hand-off
# with one file replaced.
test-handoff: $(HANDOFF_DIR)/A0/manifest.rst tests/cases/handoff_gds_empty_cell.py
	@cases=$(HANDOFF_DIR)/cases/readback; status=0; \
	rm -rf $$cases && mkdir -p $$cases || exit 1; \
	for case in no_pin bad_port no_slice_nets; do cp -al $(HANDOFF_DIR)/A0 $$cases/$$case || exit 1; done; \
	rm $$cases/no_pin/cru.lef; \
	awk '/^  PIN chk0_valid$$/ { skip = 1 } !skip { print } /^  END chk0_valid$$/ { skip = 0 }' \
	  $(HANDOFF_DIR)/A0/cru.lef > $$cases/no_pin/cru.lef; \
	if $(call run_handoff_block,cru,slow,$$cases/no_pin,$$cases/no_pin.log); then \
	  echo "the abstract check passed an abstract without chk0_valid"; status=1; fi; \
	grep '^FAIL pins: 0 only in the abstract .*, 1 only in the model (chk0_valid)' $$cases/no_pin.log || status=1; \
	rm $$cases/bad_port/cru.func.sdc; \
	sed 's/get_ports {apb_psel}/get_ports {apb_pselx}/' $(HANDOFF_DIR)/A0/cru.func.sdc > $$cases/bad_port/cru.func.sdc; \
	if $(call run_handoff_flat,check,cru,cru_order cru_slice,func,slow,$$cases/bad_port,$$cases/bad_port.log); then \
	  echo "the flat check passed an SDC that names a port that does not exist"; status=1; fi; \
	grep -q "port 'apb_pselx' not found" $$cases/bad_port.log || status=1; \
	rm $$cases/no_slice_nets/cru_slice.slow.spef; \
	awk '/^\*D_NET/ { nets++ } nets <= 1 { print } nets == 1 && /^\*END/ { exit }' \
	  $(HANDOFF_DIR)/A0/cru_slice.slow.spef > $$cases/no_slice_nets/cru_slice.slow.spef; \
	if $(call run_handoff_flat,check,cru,cru_order cru_slice,func,slow,$$cases/no_slice_nets,$$cases/no_slice_nets.log); then \
	  echo "the flat check passed a slice SPEF with one net"; status=1; fi; \
	grep '^FAIL [0-9]* loaded drivers have no or partial parasitics' $$cases/no_slice_nets.log || status=1; \
	$(HANDOFF_PYTHON) tests/cases/handoff_gds_empty_cell.py $(HANDOFF_DIR)/A0/cru.gds $$cases/empty_slice.gds --cell cru_slice || exit 1; \
	if $(HANDOFF_PYTHON) scripts/handoff_gds.py $$cases/empty_slice.gds --design cru --netlist $(HANDOFF_DIR)/A0/cru.v \
	  --lef $(HANDOFF_DIR)/A0/cru.lef --partition cru_order --partition cru_slice > $$cases/empty_slice.log 2>&1; then \
	  echo "the GDS check passed a GDS with an empty slice"; status=1; fi; \
	grep '^FAIL cell cru_slice holds no layout' $$cases/empty_slice.log || status=1; \
	rm -f $$cases/empty_slice.gds; \
	if [ $$status = 0 ]; then echo "the read-back checks failed on the four broken copies, as they must"; fi; \
	exit $$status

# Pins of the two revisions, from their final DEFs and the hand-off
# abstracts. It fails while either revision is missing.
compare-pins: build/$(revision_top_A0)/6_final.def build/$(revision_top_B0)/6_final.def \
  $(HANDOFF_DIR)/A0/manifest.rst $(HANDOFF_DIR)/B0/manifest.rst scripts/compare_pins.py
	python3 scripts/compare_pins.py --design $(call level_design,$(revision_top_A0)) \
	  --base-def build/$(revision_top_A0)/6_final.def --base-lef $(HANDOFF_DIR)/A0/$(call level_design,$(revision_top_A0)).lef \
	  --reduced-def build/$(revision_top_B0)/6_final.def --reduced-lef $(HANDOFF_DIR)/B0/$(call level_design,$(revision_top_B0)).lef

# The comparison must pass a reduced copy of the A0 pins made as the
# specification asks, and fail on a copy with one west pin moved by a track
# and on one with two neighbouring south pins exchanged.
test-compare-pins: build/cru/6_final.def $(HANDOFF_DIR)/A0/manifest.rst scripts/compare_pins.py tests/cases/reduced_pins.py
	@cases=$(HANDOFF_DIR)/cases/pins; status=0; \
	rm -rf $$cases || exit 1; \
	for case in good west_track south_swap supply_short; do \
	  mkdir -p $$cases/$$case && python3 tests/cases/reduced_pins.py --case $$case --def build/cru/6_final.def \
	    --lef $(HANDOFF_DIR)/A0/cru.lef --out-def $$cases/$$case/cru.def --out-lef $$cases/$$case/cru.lef \
	    > $$cases/$$case.made || { cat $$cases/$$case.made; exit 1; }; \
	  python3 scripts/compare_pins.py --base-def build/cru/6_final.def --base-lef $(HANDOFF_DIR)/A0/cru.lef \
	    --reduced-def $$cases/$$case/cru.def --reduced-lef $$cases/$$case/cru.lef > $$cases/$$case.log; \
	  echo $$? > $$cases/$$case.status; \
	done; \
	if [ "$$(cat $$cases/good.status)" != 0 ] || ! grep -q '^PINS MATCH' $$cases/good.log; then \
	  cat $$cases/good.log; echo "the comparison failed on the good reduced copy"; status=1; fi; \
	if [ "$$(cat $$cases/west_track.status)" != 1 ]; then echo "the comparison passed a west pin moved by a track"; status=1; fi; \
	grep '^FAIL DEF west: ' $$cases/west_track.log || status=1; \
	grep '^FAIL LEF west: ' $$cases/west_track.log || status=1; \
	[ "$$(grep -c '^FAIL' $$cases/west_track.log)" = 2 ] || { echo "the moved west pin failed other checks too"; status=1; }; \
	if [ "$$(cat $$cases/south_swap.status)" != 1 ]; then echo "the comparison passed two exchanged south pins"; status=1; fi; \
	for kind in DEF LEF; do \
	  grep "^FAIL $$kind south: " $$cases/south_swap.log || status=1; \
	  grep "^FAIL $$kind south order: " $$cases/south_swap.log || status=1; \
	done; \
	[ "$$(grep -c '^FAIL' $$cases/south_swap.log)" = 4 ] || { echo "the exchanged south pins failed other checks too"; status=1; }; \
	if [ "$$(cat $$cases/supply_short.status)" != 1 ]; then echo "the comparison passed VDD straps 0.5 um short"; status=1; fi; \
	grep '^FAIL DEF supply: 1 of 2 ' $$cases/supply_short.log || status=1; \
	grep '^FAIL LEF supply: 1 of 2 ' $$cases/supply_short.log || status=1; \
	[ "$$(grep -c '^FAIL' $$cases/supply_short.log)" = 2 ] || { echo "the short VDD straps failed other checks too"; status=1; }; \
	rm -f $$cases/*/cru.def; \
	if [ $$status = 0 ]; then echo "the pin comparison passed the good copy and failed on the three broken ones, as it must"; fi; \
	exit $$status
