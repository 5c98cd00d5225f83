# The bench's macros run on the RTL by poppy, with a macro fault that it
# does not expect, which it must refuse by naming that macro

MACROS_BAD := $(BUILD)/macros-bad
MACROS_BAD_MACRO ?= 21
MACROS_BAD_TIMEOUT ?= 900
MACROS_BAD_CELLS := $(KIT)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v

macros-bad:
	@test -f $(MACROS_BAD_CELLS) || { echo "macros-bad: $(MACROS_BAD_CELLS) missing"; exit 1; }
	@mkdir -p $(MACROS_BAD)
	@{ echo "-v $(MACROS_BAD_CELLS)"; \
	  python3 -c 'import json; design = json.load(open("designs/ntt_engine.json")); print("\n".join(design["files"] + design["bench"]["files"]))'; \
	} > $(MACROS_BAD)/files.f
	@start=$$(date +%s); \
	timeout $(MACROS_BAD_TIMEOUT) poppy sim --threads 4 --seed 1 --timescale 1ns/1ps -f $(MACROS_BAD)/files.f \
	  --top ntt_engine_tb +test=macros +extra_fault=$(MACROS_BAD_MACRO) > $(MACROS_BAD)/run.log 2>&1; \
	  status=$$?; grep -E '^(macro |BIST |BENCH)' $(MACROS_BAD)/run.log; \
	  echo "macros-bad: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] && grep -q '^BENCH FAIL MBSTAT' $(MACROS_BAD)/run.log \
	      && grep -q '^macro $(MACROS_BAD_MACRO): fail flag 1, expected 0' $(MACROS_BAD)/run.log; then \
	    echo "macros-bad: the fault in macro $(MACROS_BAD_MACRO) was refused, as it must be"; \
	  else \
	    echo "macros-bad: the fault in macro $(MACROS_BAD_MACRO) was not refused; see $(MACROS_BAD)/run.log"; exit 1; \
	  fi

.PHONY: macros-bad
