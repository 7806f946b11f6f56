.DEFAULT_GOAL := all
SHELL := /bin/bash

A0_LEVELS := cru_slice cru_order cru
B0_LEVELS := cru_slice_b0
LAYOUT_LEVELS := $(A0_LEVELS) $(B0_LEVELS)
PARTITIONS := cru_slice cru_order

# A B0 level is laid out from the netlist, constraints and module of its A0
# level.
level_design = $(patsubst %_b0,%,$(1))

-include tools/synth.mk tools/sim.mk tools/equiv.mk tools/scan.mk tools/flat.mk model/model.mk
include tools/layout.mk

.PHONY: all FORCE floorplan place floorplan-check test-floorplan-check
.PHONY: $(foreach level,$(LAYOUT_LEVELS),$(level)-floorplan $(level)-place $(level)-cts $(level)-grt $(level)-route $(level)-eco $(level)-final $(level)-check)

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
block_layouts = $(if $(filter cru,$(1)),$(foreach block,$(PARTITIONS),build/$(block)/6_final.gds))
# a B0 level's pins are compared with the floorplan of its A0 level
a0_floorplan = $(if $(filter $(1),$(B0_LEVELS)),build/$(call level_design,$(1))/2_floorplan.odb)
block_views = $(if $(filter cru,$(1)),$(foreach block,$(PARTITIONS),$(addprefix build/$(block)/views/$(block),.lef .slow.lib .typical.lib .fast.lib)))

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

build/$(1)/6_final.sums: build/$(1)/6_eco.odb flow/stages/6_final.tcl $(call level_flow,$(1)) FORCE
	@$$(call update_sums,$$(filter-out FORCE,$$^))

build/$(1)/%.odb: build/$(1)/%.sums
	$$(call run_layout,$(1),$$*)

# The DEF is written beside the database by the stage's recipe. The GDS
# names the database too, because on the DEF alone a rebuilt layout kept
# the GDS of the run before.
build/$(1)/6_final.def: build/$(1)/6_final.odb

build/$(1)/6_final.gds: build/$(1)/6_final.odb build/$(1)/6_final.def flow/stages/6_gds.tcl flow/stages/gds.py $(call block_layouts,$(1))
	$$(call run_gds,$(1))

build/$(1)/3_place.def: build/$(1)/3_place.odb

$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-place: build/$(1)/3_place.odb runs/$(1)_place.png
$(1)-cts: build/$(1)/4_cts.odb
$(1)-grt: build/$(1)/5_1_grt.odb
$(1)-route: build/$(1)/5_2_route.odb
$(1)-eco: build/$(1)/6_eco.odb
$(1)-final: build/$(1)/6_final.gds $(if $(filter $(call level_design,$(1)),$(PARTITIONS)),build/$(1)/views/$(call level_design,$(1)).lef)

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
# of the row, and on a B0 slice with buffers of 2% of its area added.
test-floorplan-check: build/cru/3_place.odb build/cru_slice_b0/3_place.odb build/cru_slice/2_floorplan.odb \
    tests/cases/floorplan_pin_in_band.tcl tests/cases/floorplan_pin_reordered.tcl tests/cases/floorplan_cells_added.tcl \
    scripts/check_floorplan.tcl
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
	echo "floorplan check failed on the pin in the band, the B0 pin out of order and the B0 slice over 66%, as it must"

# Sign-off: every level rebuilt to its GDS, the whole sign-off run of each
# level (the partitions first, since the top's run reads their verdicts),
# recorded in runs/signoff.csv, and then the project's own checks. Every
# part runs, and the target fails if any part fails.
SIGNOFF_THREADS ?= 8
OWN_CHECKS := floorplan-check test-floorplan-check scan-shift test-scan-shift reset-x test-reset-x \
  flat-timing test-flat-timing slvt-share slvt-share-b0 test-slvt-share
.PHONY: signoff
signoff: $(foreach level,$(LAYOUT_LEVELS),$(level)-final)
	@status=0; \
	for level in $(LAYOUT_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) --record || status=1; \
	done; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status
