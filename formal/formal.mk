# Proofs that surviving mutants change nothing in the engine's own use

FORMAL ?= $(BUILD)/formal
FORMAL_TIMEOUT ?= 900

# Each proof is a patch under formal/mutants, the top that both copies sit
# under, and the defines that switch on its constraints in that top.
MUTANT_PROOFS := lane-step-reset lane-bist-priority lane-command-reset mbist-armed

lane-step-reset.top := lane_legal
lane-bist-priority.top := lane_legal
lane-bist-priority.defines := BIST_APART
lane-command-reset.top := lane_legal
lane-command-reset.defines := QUIET_AFTER_RESET
mbist-armed.top := ntt_mbist
lane-bist-check.top := lane_legal

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

$(addprefix mutant-proof-,$(MUTANT_PROOFS)): mutant-proof-%:
	@formal/mutant_proof.sh $* formal/mutants/$*.patch $($*.top) "$($*.defines)" $(FORMAL)/$* $(FORMAL_TIMEOUT)

# The lane's BIST check held clear is not equivalent (a faulty macro shows
# it), so the same flow must find a difference.
mutant-proofs-bad:
	@formal/mutant_proof.sh lane-bist-check formal/mutants/lane-bist-check.patch $(lane-bist-check.top) "" \
	    $(FORMAL)/bad/lane-bist-check $(FORMAL_TIMEOUT); \
	  status=$$?; \
	  if [ $$status -eq 1 ]; then \
	    echo "mutant-proofs-bad: the lane's BIST check held clear was found different, as it must be"; \
	  else \
	    echo "mutant-proofs-bad: the lane's BIST check held clear was not refused (exit $$status)"; exit 1; \
	  fi

.PHONY: mutant-proofs mutant-proofs-bad $(addprefix mutant-proof-,$(MUTANT_PROOFS))
