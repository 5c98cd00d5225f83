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

# STALLS count and saturation on ntt_regs_core
# The count can't reach 32'hFFFF_FFFF in simulation, so saturation is proved.
STALL_PROOF ?= $(FORMAL)/stalls
STALL_PROOF_TIMEOUT ?= 600

stall-saturation:
	@formal/stalls/saturation.sh rtl rtl/ntt_regs_core.sv $(STALL_PROOF)/good $(STALL_PROOF_TIMEOUT)

# The same proof on a copy whose count steps on past 32'hFFFF_FFFF and wraps
# to 0, which must fail on a named property.
stall-saturation-bad:
	@mkdir -p $(STALL_PROOF)/wrap
	@sed 's/assign stall_step = stall & .*;/assign stall_step = stall;/' rtl/ntt_regs_core.sv \
	  > $(STALL_PROOF)/wrap/ntt_regs_core.sv
	@! cmp -s rtl/ntt_regs_core.sv $(STALL_PROOF)/wrap/ntt_regs_core.sv \
	  || { echo "stall-saturation-bad: the edit did not apply"; exit 1; }
	@formal/stalls/saturation.sh rtl $(STALL_PROOF)/wrap/ntt_regs_core.sv $(STALL_PROOF)/wrap/proof \
	    $(STALL_PROOF_TIMEOUT) > $(STALL_PROOF)/wrap/result.txt; \
	  status=$$?; cat $(STALL_PROOF)/wrap/result.txt; \
	  if [ $$status -eq 1 ] && grep -q 'Assert failed in ntt_regs_core: no_wrap' $(STALL_PROOF)/wrap/result.txt; then \
	    echo "stall-saturation-bad: the wrapping count fails no_wrap, as it must"; \
	  else \
	    echo "stall-saturation-bad: the wrapping count was not refused (exit $$status)"; exit 1; \
	  fi

.PHONY: stall-saturation stall-saturation-bad
