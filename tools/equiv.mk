.PHONY: equiv $(addprefix equiv-,$(SYNTH_LEVELS))

equiv: $(addprefix equiv-,$(SYNTH_LEVELS))

# eqcheck refuses inputs in its working folder and paths through a link, so
# each level gets a real folder with its inputs copied one folder below.
$(addprefix equiv-,$(SYNTH_LEVELS)): equiv-%: build/%/1_synth.v tools/eqcheck/%.yaml
	rm -rf build/$*/equiv
	mkdir -p build/$*/equiv/in/lib
	cp $(SYNTH_LIBS) build/$*/equiv/in/lib/
	cp build/$*/1_synth.v build/$*/equiv/in/net.v
	cp -r build/$*/1_synth_stages build/$*/equiv/in/stages
	cp tools/eqcheck/$*.yaml build/$*/equiv/job.yaml
	gatesyn ref --top $* $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_$*)) \
	  --findings build/$*/equiv/in/ref.findings -o build/$*/equiv/in/ref.v $(call level_files,$*) \
	  > build/$*/equiv/ref.log 2>&1 || { tail -20 build/$*/equiv/ref.log; exit 1; }
	cd $$(realpath build/$*/equiv) && start=$$(date +%s) && \
	  { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; } && \
	  echo "$* eqcheck exit $$status in $$(( $$(date +%s) - start )) s" | tee result.txt && \
	  tail -1 eqcheck.out && test $$status -eq 0

# Equivalence of the last layout netlist with the RTL. EQUIV_STAGE names the
# layout stage whose database is read, and EQUIV_SOURCE a folder that holds
# the RTL and design descriptions that the layout was synthesized from.
EQUIV_STAGE ?= 6_eco
EQUIV_SOURCE ?= .
EQUIV_WORK := build/equiv_work

.PHONY: equiv-final $(addprefix equiv-final-,$(SYNTH_LEVELS) $(B0_LEVELS) $(B0_ECO)) test-equiv-final

equiv-final: $(addprefix equiv-final-,$(SYNTH_LEVELS) $(B0_LEVELS) $(B0_ECO))

# The router wrote the database, and OpenROAD cannot read it. The sum of the
# database read goes beside the netlist, so that the check can follow the
# netlist back to the RTL.
build/%/$(EQUIV_STAGE).v: build/%/$(EQUIV_STAGE).odb flow/stages/netlist.tcl
	sha256sum $< > $@.sums
	LEVEL=$* NETLIST_STAGE=$(EQUIV_STAGE) laypnr -threads 1 -no_splash -exit flow/stages/netlist.tcl \
	  > build/$*/$(EQUIV_STAGE)_netlist.log 2>&1 || { tail -20 build/$*/$(EQUIV_STAGE)_netlist.log; exit 1; }
	test -s $@

equiv_files = $(addprefix $(EQUIV_SOURCE)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(EQUIV_SOURCE)/$(call level_json,$(1))))

# run_final_equiv LEVEL,NETLIST,DIR[,RTL]: the reference without scan_out,
# the netlist copy without scan_out, and the job in DIR; leaves the exit
# status in DIR/status. RTL replaces the level's own files.
define run_final_equiv
rm -rf $(3)
mkdir -p $(3)/in/lib
cp $(SYNTH_LIBS) $(3)/in/lib/
tclsh tools/drop_ports.tcl $(2) $(3)/in/net.v scan_out
cp -r build/$(1)/1_synth_stages $(3)/in/stages
cp tools/eqcheck/$(1)_final.yaml $(3)/job.yaml
gatesyn ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_$(1))) \
  --remove-port scan_out --findings $(3)/in/ref.findings -o $(3)/in/ref.v $(or $(4),$(call equiv_files,$(1))) \
  > $(3)/ref.log 2>&1 || { tail -20 $(3)/ref.log; exit 1; }
cd $$(realpath $(3)) && start=$$(date +%s) && \
  { eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > status; } && \
  echo "$(1) $(notdir $(2)) eqcheck exit $$(cat status) in $$(( $$(date +%s) - start )) s" | tee result.txt && \
  grep -m1 'Verdict:' eqcheck.out | sed 's/.*Verdict: //' | tee -a result.txt
endef

# Only exit 0 passes. An exit of 2 (no answer) or more fails as well.
$(addprefix equiv-final-,$(SYNTH_LEVELS)): equiv-final-%: build/%/$(EQUIV_STAGE).v tools/eqcheck/%_final.yaml tools/drop_ports.tcl tools/netlist_source.py
	python3 tools/netlist_source.py $* build/$*/$(EQUIV_STAGE).v $(EQUIV_SOURCE)
	$(call run_final_equiv,$*,build/$*/$(EQUIV_STAGE).v,$(EQUIV_WORK)/$*_final)
	test "$$(cat $(EQUIV_WORK)/$*_final/status)" -eq 0

# A B0 level is proved against the RTL, job and synthesis hints of its A0 level.
$(addprefix equiv-final-,$(B0_LEVELS)): equiv-final-%: build/%/$(EQUIV_STAGE).v tools/drop_ports.tcl tools/netlist_source.py \
    $(foreach level,$(B0_LEVELS),tools/eqcheck/$(call level_design,$(level))_final.yaml)
	python3 tools/netlist_source.py $* build/$*/$(EQUIV_STAGE).v $(EQUIV_SOURCE) $(call level_design,$*)
	$(call run_final_equiv,$(call level_design,$*),build/$*/$(EQUIV_STAGE).v,$(EQUIV_WORK)/$*_final)
	test "$$(cat $(EQUIV_WORK)/$*_final/status)" -eq 0

# The B0 ECO's netlist is proved against the patched copy of the RTL. It
# follows from the B0 top's database, so from the frozen RTL's synthesis.
equiv-final-$(B0_ECO): build/$(B0_ECO)/$(EQUIV_STAGE).v build/eco/b0_revision_id/src/design.json tools/eqcheck/cru_final.yaml \
    tools/drop_ports.tcl tools/netlist_source.py
	python3 tools/netlist_source.py $(B0_ECO) build/$(B0_ECO)/$(EQUIV_STAGE).v $(EQUIV_SOURCE) cru $(B0_TOP)
	$(call run_final_equiv,cru,build/$(B0_ECO)/$(EQUIV_STAGE).v,$(EQUIV_WORK)/$(B0_ECO)_final,$(call eco_rtl,build/eco/b0_revision_id/src))
	test "$$(cat $(EQUIV_WORK)/$(B0_ECO)_final/status)" -eq 0

# The check must find a slice netlist with one gate changed unequal (exit 1),
# and not merely give no answer.
test-equiv-final: build/cru_slice/$(EQUIV_STAGE).v tools/eqcheck/cru_slice_final.yaml tools/drop_ports.tcl tools/netlist_source.py tests/cases/equiv_gate_changed.tcl
	python3 tools/netlist_source.py cru_slice build/cru_slice/$(EQUIV_STAGE).v $(EQUIV_SOURCE)
	mkdir -p $(EQUIV_WORK)/cases
	tclsh tests/cases/equiv_gate_changed.tcl build/cru_slice/$(EQUIV_STAGE).v $(EQUIV_WORK)/cases/gate_changed.v
	$(call run_final_equiv,cru_slice,$(EQUIV_WORK)/cases/gate_changed.v,$(EQUIV_WORK)/cru_slice_gate_changed)
	status=$$(cat $(EQUIV_WORK)/cru_slice_gate_changed/status); \
	  if [ "$$status" -eq 0 ]; then echo "the check passed a netlist with a changed gate"; exit 1; fi; \
	  if [ "$$status" -ne 1 ]; then echo "the check gave exit $$status, not a difference"; exit 1; fi
	grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_WORK)/cru_slice_gate_changed/eqcheck.out
	echo "the check found the changed gate, as it must"
