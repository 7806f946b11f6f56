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
