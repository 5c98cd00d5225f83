# Checks of the STALLS register on faulty copies of the RTL and bench

# The bench's STALLS run by Verilator on a copy whose stall skips its port
# register, so that a read gains a cycle. The run must fail on a STALLS read.
STALL_BENCH_BAD ?= $(BUILD)/stall_bench_bad
STALL_BENCH_BAD_TIMEOUT ?= 1800
STALL_BENCH_BAD_THREADS ?= 4
STALL_BENCH_BAD_CELLS := $(KIT)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
STALL_BENCH_BAD_RTL := $(subst rtl/ntt_out_if.sv,$(STALL_BENCH_BAD)/ntt_out_if.sv,$(ENGINE_RTL))
STALL_BENCH_BAD_TB := $(addprefix tb/,ntt_ref_pkg.sv fakeram_256x128.sv ntt_gate_cells.sv ntt_engine_tb.sv)

stall-count-bad:
	@test -f $(STALL_BENCH_BAD_CELLS) || { echo "stall-count-bad: $(STALL_BENCH_BAD_CELLS) missing"; exit 1; }
	@rm -rf $(STALL_BENCH_BAD)
	@mkdir -p $(STALL_BENCH_BAD)
	@sed 's/assign stall = stall_q;/assign stall = out_valid \& !out_ready;/' rtl/ntt_out_if.sv \
	  > $(STALL_BENCH_BAD)/ntt_out_if.sv
	@! cmp -s rtl/ntt_out_if.sv $(STALL_BENCH_BAD)/ntt_out_if.sv \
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

# The engine's scan shift on a copy of the bench that leaves rst_n out of
# the resets after the shift, so that STALLS keeps what the shift left. The
# run must fail on the STALLS read.
SCAN_STALLS_BAD := $(BUILD)/scan_stalls_bad

scan-stalls-bad:
	@rm -rf $(SCAN_STALLS_BAD)
	@mkdir -p $(SCAN_STALLS_BAD)
	@sed "/^ *rst_n = 1'b0;\$$/d" tests/scan_shift_tb.sv > $(SCAN_STALLS_BAD)/scan_shift_tb.sv
	@test "$$(diff tests/scan_shift_tb.sv $(SCAN_STALLS_BAD)/scan_shift_tb.sv | grep -c '^<')" = 1 \
	  || { echo "scan-stalls-bad: the edit did not apply"; exit 1; }
	@diff tests/scan_shift_tb.sv $(SCAN_STALLS_BAD)/scan_shift_tb.sv | sed -n 's/^< */scan-stalls-bad: left out: /p'
	@if $(MAKE) --no-print-directory scan-shift-engine NETSIM=$(SCAN_STALLS_BAD) SCAN_SEEDS=1 \
	    NETSIM_SCAN_BENCH=$(SCAN_STALLS_BAD)/scan_shift_tb.sv > $(SCAN_STALLS_BAD)/make.log 2>&1; then \
	  cat $(SCAN_STALLS_BAD)/make.log; echo "scan-stalls-bad: STALLS passed without rst_n after the shift"; exit 1; fi
	@grep -E '^SCAN|^scan-shift' $(SCAN_STALLS_BAD)/make.log
	@grep -q '^SCAN FAIL STALLS reads ' $(SCAN_STALLS_BAD)/make.log \
	  || { echo "scan-stalls-bad: the run failed, but not on the STALLS read"; exit 1; }
	@echo "scan-stalls-bad: STALLS left by the shift without rst_n was refused, as it must be"

.PHONY: stall-count-bad scan-stalls-bad
