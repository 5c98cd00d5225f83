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

# The register crossing under a register port reset, on the port and core
# halves alone, with clk from its specified period to 20 ns against rp_clk's
# 5 ns (tests/regs_crossing_tb.sv), at seeds 1 to 3. regs-crossing-bad runs
# it on a copy whose held twiddle word is taken again at every rp_clk edge,
# not only at a launch, and passes only when a commit of the wrong word is
# refused.
REGS_CROSSING ?= $(BUILD)/regs_crossing
REGS_CROSSING_SEEDS ?= 1 2 3
REGS_CROSSING_RTL := rtl/ntt_pkg.sv rtl/ntt_sync.sv rtl/ntt_rst.sv rtl/ntt_regs_port.sv rtl/ntt_regs_core.sv

# $(1) folder, $(2) sources
define regs_crossing_run
	@test -f $(STALL_BENCH_BAD_CELLS) || { echo "regs-crossing: $(STALL_BENCH_BAD_CELLS) missing"; exit 1; }
	@mkdir -p $(1)
	@timeout 600 verilator --binary --timing -j 2 -Wno-fatal --top-module regs_crossing_tb -Mdir $(1)/obj -o bench \
	  -v $(STALL_BENCH_BAD_CELLS) $(2) tests/regs_crossing_tb.sv > $(1)/build.log 2>&1 \
	  || { echo "regs-crossing: the bench was not built; see $(1)/build.log"; exit 1; }
	@failed=; for seed in $(REGS_CROSSING_SEEDS); do \
	  timeout 600 $(1)/obj/bench +seed=$$seed > $(1)/seed$$seed.log 2>&1; status=$$?; \
	  grep '^REGS CROSSING' $(1)/seed$$seed.log | sed "s/^/seed $$seed: /"; \
	  if [ $$status -ne 0 ] || ! grep -q '^REGS CROSSING PASS' $(1)/seed$$seed.log; then failed="$$failed $$seed"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "regs-crossing: failed at seeds$$failed"; exit 1; fi
endef

regs-crossing:
	@rm -rf $(REGS_CROSSING)/run
	$(call regs_crossing_run,$(REGS_CROSSING)/run,$(REGS_CROSSING_RTL))
	@echo "regs-crossing: pass"

regs-crossing-bad:
	@rm -rf $(REGS_CROSSING)/bad
	@mkdir -p $(REGS_CROSSING)/bad
	@sed -e 's/^      hold_tw_data_q <= {data_q\[3\], data_q\[2\], data_q\[1\], data_q\[0\]};$$//' \
	  -e 's/^endmodule$$/  always_ff @(posedge clk) hold_tw_data_q <= {data_q[3], data_q[2], data_q[1], data_q[0]};\nendmodule/' \
	  rtl/ntt_regs_port.sv > $(REGS_CROSSING)/bad/ntt_regs_port.sv
	@test "$$(diff rtl/ntt_regs_port.sv $(REGS_CROSSING)/bad/ntt_regs_port.sv | grep -c '^[<>] .*hold_tw_data_q')" = 2 \
	  || { echo "regs-crossing-bad: the edit did not apply"; exit 1; }
	@if $(MAKE) --no-print-directory regs-crossing-bad-run > $(REGS_CROSSING)/bad/make.log 2>&1; then \
	  cat $(REGS_CROSSING)/bad/make.log; echo "regs-crossing-bad: the word taken at every edge passed"; exit 1; fi
	@grep -m 3 'FAIL clk' $(REGS_CROSSING)/bad/make.log
	@grep -q 'FAIL clk .*twiddle word .* committed, the trial wrote' $(REGS_CROSSING)/bad/make.log \
	  || { cat $(REGS_CROSSING)/bad/make.log; echo "regs-crossing-bad: the run failed, but not on a committed word"; exit 1; }
	@echo "regs-crossing-bad: the held word taken at every rp_clk edge was refused, as it must be"

regs-crossing-bad-run:
	$(call regs_crossing_run,$(REGS_CROSSING)/bad,$(filter-out rtl/ntt_regs_port.sv,$(REGS_CROSSING_RTL)) $(REGS_CROSSING)/bad/ntt_regs_port.sv)

.PHONY: regs-crossing regs-crossing-bad regs-crossing-bad-run
