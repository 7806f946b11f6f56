SYNTH_THREADS ?= 4
SYNTH_LEVELS := cru cru_order cru_slice
SYNTH_BLACKBOXES_cru := cru_order cru_slice

# run-time copies of the slow-corner Liberty, in the order that synthesis reads them
KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBERTY := build/synth_work/liberty
SYNTH_LIB_NAMES := \
  asap7sc7p5t_SEQ_LVT_SS_nldm_220123 \
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122 \
  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120 \
  asap7sc7p5t_AO_LVT_SS_nldm_211120 \
  asap7sc7p5t_OA_LVT_SS_nldm_211120 \
  asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122 \
  asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120 \
  asap7sc7p5t_AO_SLVT_SS_nldm_211120 \
  asap7sc7p5t_OA_SLVT_SS_nldm_211120 \
  fakeram_256x128 \
  fakeram_256x64
SYNTH_LIBS := $(foreach name,$(SYNTH_LIB_NAMES),$(SYNTH_LIBERTY)/$(name).lib)

level_json = $(if $(filter cru,$(1)),design.json,designs/$(1).json)
level_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call level_json,$(1)))

.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS)) liberty

synth: $(foreach level,$(SYNTH_LEVELS),build/$(level)/1_synth.v)

$(addprefix synth-,$(SYNTH_LEVELS)): synth-%: build/%/1_synth.v

liberty: $(SYNTH_LIBS)

$(SYNTH_LIBERTY)/%.lib:
	mkdir -p $(@D)
	if [ -f $(KIT_LIBERTY)/$*.lib.gz ]; then gunzip -c $(KIT_LIBERTY)/$*.lib.gz > $@.tmp; else cp $(KIT_LIBERTY)/$*.lib $@.tmp; fi
	mv $@.tmp $@

# The netlist, its stages for the equivalence check, the reports and
# synth_counts.txt, which counts cells by kind as runs/synthesis.rst gives them.
define synth_level
build/$(1)/1_synth.v: tools/synth.tcl tools/synth_counts.awk constraints/$(1).sdc $(call level_json,$(1)) $(call level_files,$(1)) $(SYNTH_LIBS)
	mkdir -p build/$(1)
	rm -rf build/$(1)/1_synth_stages build/$(1)/synth_run.json
	SYNTH_TOP=$(1) SYNTH_FILES="$(call level_files,$(1))" SYNTH_SDC=constraints/$(1).sdc \
	  SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" SYNTH_LIBS="$(SYNTH_LIBS)" \
	  SYNTH_OUT=build/$(1) SYNTH_THREADS=$(SYNTH_THREADS) \
	  gatesyn --run-record build/$(1)/synth_run.json tools/synth.tcl > build/$(1)/synth.log 2>&1 \
	  || { tail -20 build/$(1)/synth.log; exit 1; }
	awk -f tools/synth_counts.awk build/$(1)/synth_cells.txt > build/$(1)/synth_counts.txt
	cat build/$(1)/synth_counts.txt
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))
