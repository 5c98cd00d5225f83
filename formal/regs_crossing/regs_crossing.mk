# Held twiddle word of the register crossing at the specified clocks

# Proof that the held word taken again at every rp_clk edge commits the same
# word as the RTL, with clk at 0.9375 ns and rp_clk from 5 ns up at any
# phase (Verification, section The held twiddle word).
REGS_CROSSING_PROOF ?= $(BUILD)/formal/regs_crossing
REGS_CROSSING_PROOF_TIMEOUT ?= 900
REGS_CROSSING_PROOF_BAD_TIMEOUT ?= 1800

regs-crossing-proof:
	@formal/regs_crossing/crossing_proof.sh specified $(REGS_CROSSING_PROOF)/specified $(REGS_CROSSING_PROOF_TIMEOUT)

# The same proof with clk slowed to 5 ns, where a port reset can clear the
# word before the core commits it. It must end in a counterexample on
# same_twiddle_word. The solver goes on to settle every other assertion, so
# this takes longer than the proof.
regs-crossing-proof-bad:
	@mkdir -p $(REGS_CROSSING_PROOF)
	@formal/regs_crossing/crossing_proof.sh slow $(REGS_CROSSING_PROOF)/slow $(REGS_CROSSING_PROOF_BAD_TIMEOUT) \
	    > $(REGS_CROSSING_PROOF)/slow.txt; \
	  status=$$?; cat $(REGS_CROSSING_PROOF)/slow.txt; \
	  if [ $$status -eq 1 ] && grep -q '^regs-crossing-proof: FAIL, counterexample on .*same_twiddle_word' \
	      $(REGS_CROSSING_PROOF)/slow.txt; then \
	    echo "regs-crossing-proof-bad: the held word at a 5 ns clk fails same_twiddle_word, as it must"; \
	  else \
	    echo "regs-crossing-proof-bad: no counterexample on same_twiddle_word (exit $$status)"; exit 1; \
	  fi

.PHONY: regs-crossing-proof regs-crossing-proof-bad
