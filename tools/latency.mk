# Butterfly latency of a lane, from a stripe read to the write of its results, by poppy

LATENCY := $(BUILD)/latency
LATENCY_RTL ?= $(LANE_RTL)
LATENCY_BENCH ?= tests/lane_latency_tb.sv

latency:
	@mkdir -p $(LATENCY)
	@{ for file in $(LATENCY_RTL); do echo $$file; done; \
	   for model in $(XCHECK_MODELS); do echo "-v $$model"; done; \
	   echo $(LATENCY_BENCH); } > $(LATENCY)/files.f
	@$(XCHECK_TOOL) sim -f $(LATENCY)/files.f --top lane_latency_tb --seed 1 -nospecify > $(LATENCY)/run.log 2>&1; \
	  status=$$?; grep -E 'FIGURE|LATENCY' $(LATENCY)/run.log; \
	  if [ $$status -ne 0 ] || ! grep -qx 'LATENCY PASS' $(LATENCY)/run.log; then \
	    echo "latency: exit $$status, no LATENCY PASS; see $(LATENCY)/run.log"; exit 1; fi

# The same on a copy of the package with three more multiplier stages, which
# puts the write nine cycles after the read and must fail.
latency-bad:
	@mkdir -p $(LATENCY)/bad
	@sed 's/MUL_STAGES = 3;/MUL_STAGES = 6;/' rtl/ntt_pkg.sv > $(LATENCY)/bad/ntt_pkg.sv
	@! cmp -s rtl/ntt_pkg.sv $(LATENCY)/bad/ntt_pkg.sv || { echo "latency-bad: the edit did not apply"; exit 1; }
	@if $(MAKE) --no-print-directory latency LATENCY=$(LATENCY)/bad \
	    LATENCY_RTL="$(subst rtl/ntt_pkg.sv,$(LATENCY)/bad/ntt_pkg.sv,$(LANE_RTL))"; then \
	  echo "latency-bad: a nine-cycle butterfly passed"; exit 1; \
	else echo "latency-bad: the nine-cycle butterfly was refused, as it must be"; fi

.PHONY: latency latency-bad
