# Equivalence proofs of the top's surviving mutants

PROOF_OUT := build/checks/proofs
PROOF_SECONDS ?= 1800
# Mutants 9 and 24 of the draw over all modules and 95 of the control draw
PROOF_JOBS := lane-answer capture-linger lane-state-reset
PROOF_TARGETS := $(addprefix prove-,$(PROOF_JOBS))

.PHONY: prove-mutants prove-mutants-case $(PROOF_TARGETS) $(addsuffix -case,$(PROOF_TARGETS))

prove-mutants: $(PROOF_TARGETS)

prove-mutants-case: $(addsuffix -case,$(PROOF_TARGETS))

# Prove one mutant equivalent at the ports and host registers
$(PROOF_TARGETS): prove-%:
	PROOF_SECONDS=$(PROOF_SECONDS) bash tests/formal/mutant_proof.sh $(subst -,_,$*) $(PROOF_OUT)/$(subst -,_,$*)

# Run the job on its deliberately wrong variant, which must end in a counterexample
$(addsuffix -case,$(PROOF_TARGETS)): prove-%-case:
	@mkdir -p $(PROOF_OUT)/cases
	@status=0; PROOF_SECONDS=$(PROOF_SECONDS) bash tests/formal/mutant_proof.sh $(subst -,_,$*) \
	  $(PROOF_OUT)/cases/$(subst -,_,$*) case > $(PROOF_OUT)/cases/$(subst -,_,$*).log 2>&1 || status=$$?; \
	  cat $(PROOF_OUT)/cases/$(subst -,_,$*).log; \
	  if [ $$status = 0 ]; then echo "prove-$*-case: the proof passed its wrong variant" >&2; exit 1; fi; \
	  if [ $$status != 2 ]; then echo "prove-$*-case: the job ended without a counterexample" >&2; exit 1; fi; \
	  grep -q 'failed assertion' $(PROOF_OUT)/cases/$(subst -,_,$*)/$(subst -,_,$*).log || \
	    { echo "prove-$*-case: no failed assertion named" >&2; exit 1; }; \
	  echo "prove-$*-case: the proof failed on its wrong variant, as it must"
