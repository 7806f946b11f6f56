MUTANT_DIR := build/mutants
MUTANT_PROOF_TIMEOUT ?= 3600
MUTANT_PROOF_JOBS ?= 1

# file.task that must pass, then file.task that must fail
MUTANT_PROOFS := order_97.prove order_96.prove order_15.prove order_17.prove \
  free_queue.order_107_induction free_queue.order_29_sequencer free_queue.order_29_count \
  free_queue.order_29_places_0 free_queue.order_29_places_6 free_queue.order_29_places_12 \
  free_queue.order_29_places_18 free_queue.order_29_induction slice_107.induction
MUTANT_PROOF_CHECKS := order_97.short_reset order_96.every_cycle order_15.banks_answer \
  order_17.all_granted free_queue.order_107_live_place free_queue.order_29_live_place \
  free_queue.order_29_bound_21 slice_107.every_cycle

.PHONY: mutant-copies mutant-proofs $(addprefix mutant-proof-,$(MUTANT_PROOFS) $(MUTANT_PROOF_CHECKS))

mutant-copies:
	python3 tests/mutants/copies.py $(MUTANT_DIR)

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS) $(MUTANT_PROOF_CHECKS))

# sby exits 0 on a proof, 2 on a counterexample and otherwise on an error; a
# time-out is undecided and fails either way
$(addprefix mutant-proof-,$(MUTANT_PROOFS) $(MUTANT_PROOF_CHECKS)): mutant-proof-%: mutant-copies
	cd $(MUTANT_DIR)/proofs && start=$$(date +%s); \
	  timeout $(MUTANT_PROOF_TIMEOUT) sby -j $(MUTANT_PROOF_JOBS) -f $(word 1,$(subst ., ,$*)).sby $(word 2,$(subst ., ,$*)) \
	    > $(subst .,_,$*).log 2>&1; status=$$?; \
	  expected=$(if $(filter $*,$(MUTANT_PROOFS)),0,2); \
	  echo "mutant proof $*: exit $$status (expected $$expected) after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq $$expected
