# Four-state check of the engine's control outputs after reset, by poppy

XCHECK_TOOL ?= poppy
XCHECK := $(BUILD)/xcheck
XCHECK_RTL ?= $(ENGINE_RTL)
XCHECK_BENCH ?= tb/ntt_engine_xcheck_tb.sv

# kit models: the clock gate's cell, the latch primitive it uses, the reset
# bypass cell, the macro
XCHECK_MODELS := $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(KIT)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(KIT)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(KIT)/verilog/fakeram_256x128.v

xcheck:
	@mkdir -p $(XCHECK)
	@{ for file in $(XCHECK_RTL); do echo $$file; done; \
	   for model in $(XCHECK_MODELS); do echo "-v $$model"; done; \
	   echo $(XCHECK_BENCH); } > $(XCHECK)/files.f
	@$(XCHECK_TOOL) sim -f $(XCHECK)/files.f --top ntt_engine_xcheck_tb --seed 1 -nospecify > $(XCHECK)/run.log 2>&1; \
	  status=$$?; tail -3 $(XCHECK)/run.log; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(XCHECK)/run.log; then \
	    echo "xcheck: exit $$status, no BENCH PASS; see $(XCHECK)/run.log"; exit 1; fi

# The same check on a copy of the RTL whose input port register leaves reset
# unknown, which it must report.
xcheck-bad:
	@mkdir -p $(XCHECK)/bad
	@sed 's/ready_q <= 1.b0;/ready_q <= 1'"'"'bx;/' rtl/ntt_in_if.sv > $(XCHECK)/bad/ntt_in_if.sv
	@! cmp -s rtl/ntt_in_if.sv $(XCHECK)/bad/ntt_in_if.sv || { echo "xcheck-bad: the edit did not apply"; exit 1; }
	@if $(MAKE) --no-print-directory xcheck XCHECK=$(XCHECK)/bad \
	    ENGINE_RTL="$(subst rtl/ntt_in_if.sv,$(XCHECK)/bad/ntt_in_if.sv,$(ENGINE_RTL))"; then \
	  echo "xcheck-bad: an unknown in_ready after reset was not reported"; exit 1; \
	else echo "xcheck-bad: the unknown in_ready was reported, as it must be"; fi

.PHONY: xcheck xcheck-bad
