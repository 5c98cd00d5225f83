# STALLS of release 1.2: saturation proof, and the bench's STALLS run on a faulty copy

STALL_PROOF ?= $(ECO)/formal
STALL_PROOF_TIMEOUT ?= 600

stall-saturation: $(ECO_SRC)/applied
	@$(ECO_DIR)/formal/saturation.sh $(ECO_SRC)/rtl $(ECO_SRC)/rtl/ntt_regs_core.sv $(STALL_PROOF)/good \
	  $(STALL_PROOF_TIMEOUT)

# The same proof on a copy whose count steps on past 32'hFFFF_FFFF and wraps
# to 0, which must fail on a named property.
stall-saturation-bad: $(ECO_SRC)/applied
	@mkdir -p $(STALL_PROOF)/wrap
	@sed 's/assign stall_step = stall & .*;/assign stall_step = stall;/' $(ECO_SRC)/rtl/ntt_regs_core.sv \
	  > $(STALL_PROOF)/wrap/ntt_regs_core.sv
	@! cmp -s $(ECO_SRC)/rtl/ntt_regs_core.sv $(STALL_PROOF)/wrap/ntt_regs_core.sv \
	  || { echo "stall-saturation-bad: the edit did not apply"; exit 1; }
	@$(ECO_DIR)/formal/saturation.sh $(ECO_SRC)/rtl $(STALL_PROOF)/wrap/ntt_regs_core.sv $(STALL_PROOF)/wrap/proof \
	    $(STALL_PROOF_TIMEOUT) > $(STALL_PROOF)/wrap/result.txt; \
	  status=$$?; cat $(STALL_PROOF)/wrap/result.txt; \
	  if [ $$status -eq 1 ] && grep -q 'Assert failed in ntt_regs_core: no_wrap' $(STALL_PROOF)/wrap/result.txt; then \
	    echo "stall-saturation-bad: the wrapping count fails no_wrap, as it must"; \
	  else \
	    echo "stall-saturation-bad: the wrapping count was not refused (exit $$status)"; exit 1; \
	  fi

# The bench's STALLS run by Verilator on a copy whose stall skips its port
# register, so that a read gains a cycle. The run must fail on a STALLS read.
STALL_BENCH_BAD ?= $(ECO)/bench-bad
STALL_BENCH_BAD_TIMEOUT ?= 1800
STALL_BENCH_BAD_THREADS ?= 4
STALL_BENCH_BAD_CELLS := $(KIT)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
STALL_BENCH_BAD_RTL := $(subst $(ECO_SRC)/rtl/ntt_out_if.sv,$(STALL_BENCH_BAD)/ntt_out_if.sv,$(ECO_RTL))
STALL_BENCH_BAD_TB := $(addprefix $(ECO_SRC)/tb/,ntt_ref_pkg.sv fakeram_256x128.sv ntt_gate_cells.sv ntt_engine_tb.sv)

stall-count-bad: $(ECO_SRC)/applied
	@test -f $(STALL_BENCH_BAD_CELLS) || { echo "stall-count-bad: $(STALL_BENCH_BAD_CELLS) missing"; exit 1; }
	@rm -rf $(STALL_BENCH_BAD)
	@mkdir -p $(STALL_BENCH_BAD)
	@sed 's/assign stall = stall_q;/assign stall = out_valid \& !out_ready;/' $(ECO_SRC)/rtl/ntt_out_if.sv \
	  > $(STALL_BENCH_BAD)/ntt_out_if.sv
	@! cmp -s $(ECO_SRC)/rtl/ntt_out_if.sv $(STALL_BENCH_BAD)/ntt_out_if.sv \
	  || { echo "stall-count-bad: the edit did not apply"; exit 1; }
	@echo "stall-count-bad: building the bench"
	@timeout $(STALL_BENCH_BAD_TIMEOUT) verilator --binary --timing -j $(STALL_BENCH_BAD_THREADS) -Wno-fatal \
	  --top-module ntt_engine_tb -Mdir $(STALL_BENCH_BAD)/obj -o bench -v $(STALL_BENCH_BAD_CELLS) \
	  $(STALL_BENCH_BAD_RTL) $(STALL_BENCH_BAD_TB) > $(STALL_BENCH_BAD)/build.log 2>&1 \
	  || { echo "stall-count-bad: the bench was not built; see $(STALL_BENCH_BAD)/build.log"; exit 1; }
	@timeout $(STALL_BENCH_BAD_TIMEOUT) $(STALL_BENCH_BAD)/obj/bench +test=stall_count +seed=3 \
	    > $(STALL_BENCH_BAD)/run.log 2>&1; \
	  status=$$?; grep -E '^BENCH|^STALLS taken' $(STALL_BENCH_BAD)/run.log; \
	  if [ $$status -ne 0 ] && grep -q '^BENCH FAIL STALLS reads' $(STALL_BENCH_BAD)/run.log; then \
	    echo "stall-count-bad: the early count was refused on a STALLS read, as it must be"; \
	  else \
	    echo "stall-count-bad: the early count was not refused (exit $$status); see $(STALL_BENCH_BAD)/run.log"; \
	    exit 1; \
	  fi

.PHONY: stall-saturation stall-saturation-bad stall-count-bad
