# Release of trst_n at every phase of tck, on the engine's RTL, by poppy

TAP_RESET_TOOL ?= poppy
TAP_RESET := $(BUILD)/tap_reset
TAP_RESET_RTL ?= $(ENGINE_RTL)
TAP_RESET_BENCH := tests/tap_reset_tb.sv
TAP_RESET_TIMEOUT ?= 900
TAP_RESET_THREADS ?= 4

# kit models: the clock gate's cell, the latch primitive it uses, the reset
# bypass cell, the macro
TAP_RESET_MODELS := $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(KIT)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(KIT)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(KIT)/verilog/fakeram_256x128.v

# $(1) folder, $(2) sources; the simulator's exit status is left in $(1)/status
define tap_reset_sim
	@for file in $(2) $(TAP_RESET_MODELS) $(TAP_RESET_BENCH); do \
	  test -f $$file || { echo "tap-reset: $$file missing"; exit 1; }; done
	@mkdir -p $(1)
	@rm -f $(1)/files.f $(1)/run.log $(1)/status
	@{ for file in $(2); do echo $$file; done; \
	   for model in $(TAP_RESET_MODELS); do echo "-v $$model"; done; \
	   echo $(TAP_RESET_BENCH); } > $(1)/files.f
	@start=$$(date +%s); \
	  timeout $(TAP_RESET_TIMEOUT) $(TAP_RESET_TOOL) sim -f $(1)/files.f --top tap_reset_tb --seed 1 -nospecify \
	    --threads $(TAP_RESET_THREADS) --build-threads $(TAP_RESET_THREADS) > $(1)/run.log 2>&1; \
	  echo $$? > $(1)/status; \
	  echo "tap-reset: simulator exit $$(cat $(1)/status) after $$(( $$(date +%s) - start )) s"
	@grep -E '^tap reset: |^BENCH ' $(1)/run.log || true
endef

tap-reset:
	$(call tap_reset_sim,$(TAP_RESET),$(TAP_RESET_RTL))
	@if [ "$$(cat $(TAP_RESET)/status)" != 0 ] || ! grep -qx 'BENCH PASS' $(TAP_RESET)/run.log; then \
	  echo "tap-reset: no pass; see $(TAP_RESET)/run.log"; exit 1; fi

# The same bench on a copy whose TAP takes its rising-edge reset from the
# falling-edge stage. A release while tck is low then reaches the TAP after
# the next rising edge, which it misses, so the instruction capture must fail
# at every such phase.
TAP_RESET_BAD := $(TAP_RESET)/bad

tap-reset-bad:
	@mkdir -p $(TAP_RESET_BAD)
	@sed '/^  ntt_tap u_tap (/,/^  );/s/^    \.trst_n(trst_n),$$/    .trst_n(tap_rst_n),/' \
	  rtl/ntt_engine.sv > $(TAP_RESET_BAD)/ntt_engine.sv
	@diff rtl/ntt_engine.sv $(TAP_RESET_BAD)/ntt_engine.sv > $(TAP_RESET_BAD)/edit.diff; \
	  test "$$(grep -c '^[<>]' $(TAP_RESET_BAD)/edit.diff)" = 2 \
	    && grep -qx '> *\.trst_n(tap_rst_n),' $(TAP_RESET_BAD)/edit.diff \
	    || { echo "tap-reset-bad: the edit did not apply"; exit 1; }
	$(call tap_reset_sim,$(TAP_RESET_BAD),$(subst rtl/ntt_engine.sv,$(TAP_RESET_BAD)/ntt_engine.sv,$(ENGINE_RTL)))
	@if [ "$$(cat $(TAP_RESET_BAD)/status)" = 0 ]; then \
	  echo "tap-reset-bad: the TAP released on a falling edge passed"; exit 1; fi
	@grep -qx 'BENCH FAIL' $(TAP_RESET_BAD)/run.log \
	  || { tail -5 $(TAP_RESET_BAD)/run.log; echo "tap-reset-bad: the bench did not finish with BENCH FAIL"; exit 1; }
	@low=$$(grep -c '^phase .* (tck low): ' $(TAP_RESET_BAD)/run.log); \
	  refused=$$(grep -c '^ERROR phase .* (tck low): Capture-IR shifted out' $(TAP_RESET_BAD)/run.log); \
	  echo "tap-reset-bad: $$refused of $$low releases with tck low failed the instruction capture"; \
	  if [ $$low -eq 0 ] || [ $$refused -ne $$low ]; then \
	    echo "tap-reset-bad: not every release with tck low failed there"; exit 1; fi
	@echo "tap-reset-bad: the TAP that misses the first rising edge was refused, as it must be"

.PHONY: tap-reset tap-reset-bad
