# Scan shift and memory BIST on the final netlists of both levels, by poppy

NETSIM := $(BUILD)/netsim
NETSIM_RUNS ?= $(NETSIM)
NETSIM_LANE ?= $(LANE)
NETSIM_ENGINE ?= $(ENGINE)
NETSIM_SCAN_BENCH ?= tests/scan_shift_tb.sv
NETSIM_BENCH ?= tb/ntt_ref_pkg.sv tb/ntt_engine_tb.sv
NETSIM_TOOL ?= poppy
NETSIM_TIMEOUT ?= 900
NETSIM_SIM = timeout $(NETSIM_TIMEOUT) $(NETSIM_TOOL) sim --threads 4 --seed 1 -nospecify --timescale 1ns/1ps

# kit models, RVT only
# dff.v is left out because it repeats three flops of the SEQ file without
# their UDPs, for simulators that have none.
NETSIM_KIT_CELLS := $(filter-out %/dff.v,$(wildcard $(KIT)/verilog/stdcell/*.v))
NETSIM_RVT_CELLS := $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
NETSIM_KIT_MACRO := $(KIT)/verilog/fakeram_256x128.v
NETSIM_MODELS := $(NETSIM)/models
NETSIM_VT_CELLS := $(foreach vt,L SL,$(patsubst %.v,$(NETSIM_MODELS)/%_$(vt).v,$(notdir $(NETSIM_RVT_CELLS))))
NETSIM_MACRO := $(NETSIM_MODELS)/fakeram_256x128.v
NETSIM_MACRO_MODEL ?= $(NETSIM_MACRO)

# The netlists mix LVT and RVT cells, so each flavor gets a renamed copy of
# the RVT models, without the UDPs that the RVT files already define. The
# kit's macro ORs a write into the old word, which no March test survives, so
# the copy writes the word as given.
netsim-models:
	@test -n "$(NETSIM_RVT_CELLS)" -a -f $(NETSIM_KIT_MACRO) \
	  || { echo "netsim: no kit models under $(KIT)/verilog"; exit 1; }
	@mkdir -p $(NETSIM_MODELS)
	@for vt in L SL; do \
	  for file in $(NETSIM_RVT_CELLS); do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file \
	      > $(NETSIM_MODELS)/$$(basename $$file .v)_$$vt.v || exit 1; \
	  done; \
	done
	@sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $(NETSIM_KIT_MACRO) > $(NETSIM_MACRO)
	@! cmp -s $(NETSIM_KIT_MACRO) $(NETSIM_MACRO) || { echo "netsim: the macro's write was not corrected"; exit 1; }

# files list: models, then the sources given
netsim_files = { for model in $(NETSIM_KIT_CELLS) $(NETSIM_VT_CELLS) $(NETSIM_MACRO_MODEL); do echo "-v $$model"; done; \
  for file in $(1); do echo $$file; done; } > $(2)

# inputs that must exist before a run
netsim_inputs = for file in $(1); do test -f $$file || { echo "netsim: $$file missing"; exit 1; }; done

# run, then pass only on the pass line and exit 0: $(1) name, $(2) folder,
# $(3) top, $(4) options, $(5) lines to show, $(6) pass line
define netsim_run
	@start=$$(date +%s); \
	$(NETSIM_SIM) -f $(2)/files.f --top $(3) $(4) > $(2)/run.log 2>&1; \
	  status=$$?; grep -E '$(5)' $(2)/run.log; \
	  echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -qx '$(6)' $(2)/run.log; then \
	    echo "$(1): no $(6); see $(2)/run.log"; exit 1; fi
endef

# scan shift, the lane alone, then the engine with its four lanes
SCAN_LINES := ^(CHAIN|SCAN|[0-9]+ chains)

scan-shift: scan-shift-lane scan-shift-engine

scan-shift-lane: netsim-models
	@$(call netsim_inputs,$(NETSIM_LANE)/6_final.v $(NETSIM_LANE)/scan_chains.txt)
	@mkdir -p $(NETSIM_RUNS)/scan_lane
	@python3 scripts/scan_lengths.py --lane $(NETSIM_LANE)/scan_chains.txt \
	  -o $(NETSIM_RUNS)/scan_lane/chains.txt > $(NETSIM_RUNS)/scan_lane/chains.log
	@$(call netsim_files,$(NETSIM_LANE)/6_final.v $(NETSIM_SCAN_BENCH),$(NETSIM_RUNS)/scan_lane/files.f)
	$(call netsim_run,scan-shift lane,$(NETSIM_RUNS)/scan_lane,scan_shift_tb,+chains=$(NETSIM_RUNS)/scan_lane/chains.txt,$(SCAN_LINES),SCAN PASS)

# The engine's run reads STALLS after the shift, whose contents follow the
# bench's seed, so it runs at several.
SCAN_SEEDS ?= 1 2 3
SCAN_ENGINE_RUNS := $(addprefix scan-shift-engine-seed-,$(SCAN_SEEDS))

scan-shift-engine: $(SCAN_ENGINE_RUNS)

$(SCAN_ENGINE_RUNS): scan-shift-engine-seed-%: netsim-models
	@$(call netsim_inputs,$(NETSIM_LANE)/6_final.v $(NETSIM_LANE)/scan_chains.txt $(NETSIM_ENGINE)/6_final.v $(NETSIM_ENGINE)/scan_chains.txt)
	@mkdir -p $(NETSIM_RUNS)/scan_engine_seed$*
	@python3 scripts/scan_lengths.py --lane $(NETSIM_LANE)/scan_chains.txt \
	  --engine $(NETSIM_ENGINE)/scan_chains.txt --engine-netlist $(NETSIM_ENGINE)/6_final.v \
	  -o $(NETSIM_RUNS)/scan_engine_seed$*/chains.txt > $(NETSIM_RUNS)/scan_engine_seed$*/chains.log
	@$(call netsim_files,$(NETSIM_LANE)/6_final.v $(NETSIM_ENGINE)/6_final.v $(NETSIM_SCAN_BENCH),$(NETSIM_RUNS)/scan_engine_seed$*/files.f)
	$(call netsim_run,scan-shift engine seed $*,$(NETSIM_RUNS)/scan_engine_seed$*,scan_shift_tb,+define+SCAN_ENGINE +chains=$(NETSIM_RUNS)/scan_engine_seed$*/chains.txt +seed=$*,$(SCAN_LINES),SCAN PASS)

# The same on a copy of the lane's netlist in which one flop (the first from
# the 100th in the file whose output is the next flop's scan input) takes its
# own output as scan input, and its successor takes the flop's scan input
# instead. That chain loses a flop, which both levels must refuse. The flop's
# QN is three lines above its SI, in the writer's pin order.
scan-shift-bad:
	@$(call netsim_inputs,$(NETSIM_LANE)/6_final.v $(NETSIM_LANE)/scan_chains.txt)
	@mkdir -p $(NETSIM)/bad/lane
	@cp $(NETSIM_LANE)/scan_chains.txt $(NETSIM)/bad/lane/scan_chains.txt
	@netlist=$(NETSIM_LANE)/6_final.v; \
	  grep -n '\.SI(' $$netlist | sed 's/^\([0-9]*\):.*\.SI(\([^)]*\)).*/\1 \2/' > $(NETSIM)/bad/lane/si.txt; \
	  for index in $$(seq 100 400); do \
	    set -- $$(sed -n "$${index}p" $(NETSIM)/bad/lane/si.txt); \
	    output=$$(sed -n "$$(($$1 - 3))s/^ *\.QN(\([^)]*\)).*/\1/p" $$netlist); \
	    next=$$(grep -n "\.SI($$output)" $$netlist | cut -d: -f1); \
	    if [ -n "$$output" ] && [ -n "$$next" ]; then break; fi; \
	  done; \
	  echo "scan-shift-bad: line $$1 takes $$output, line $$next takes $$2"; \
	  sed -e "$$1s/\.SI($$2)/.SI($$output)/" -e "$${next:-1}s/\.SI($$output)/.SI($$2)/" $$netlist \
	    > $(NETSIM)/bad/lane/6_final.v
	@test $$(diff $(NETSIM_LANE)/6_final.v $(NETSIM)/bad/lane/6_final.v | grep -c '^>') -eq 2 \
	  || { echo "scan-shift-bad: the edit did not apply"; exit 1; }
	@if $(MAKE) --no-print-directory -k scan-shift NETSIM_RUNS=$(NETSIM)/bad NETSIM_LANE=$(NETSIM)/bad/lane; then \
	  echo "scan-shift-bad: a broken chain passed"; exit 1; \
	else echo "scan-shift-bad: the broken chain was refused, as it must be"; fi

# memory BIST and TAP runs of the bench, on the engine's netlist with the
# lanes' netlists
BIST_TESTS := bist tap

bist-netlist: $(addprefix bist-netlist-,$(BIST_TESTS))

$(addprefix bist-netlist-,$(BIST_TESTS)): bist-netlist-%: netsim-models
	@$(call netsim_inputs,$(NETSIM_LANE)/6_final.v $(NETSIM_ENGINE)/6_final.v)
	@mkdir -p $(NETSIM_RUNS)/bench_$*
	@$(call netsim_files,$(NETSIM_LANE)/6_final.v $(NETSIM_ENGINE)/6_final.v $(NETSIM_BENCH),$(NETSIM_RUNS)/bench_$*/files.f)
	$(call netsim_run,bist-netlist $*,$(NETSIM_RUNS)/bench_$*,ntt_engine_tb,+test=$*,^(test |STATUS|BENCH|[0-9]+ columns),BENCH PASS)

# The BIST run on a macro model that stores an all-ones word with bit 0
# low. Columns never write such a word, so only the BIST can find it, and it
# must flag every macro.
bist-netlist-bad: netsim-models
	@mkdir -p $(NETSIM)/bad/models
	@sed 's/mem\[addr_in\] <= wd_in;/mem[addr_in] <= \&wd_in ? {wd_in[BITS-1:1], 1'"'"'b0} : wd_in;/' \
	  $(NETSIM_MACRO) > $(NETSIM)/bad/models/fakeram_256x128.v
	@! cmp -s $(NETSIM_MACRO) $(NETSIM)/bad/models/fakeram_256x128.v || { echo "bist-netlist-bad: the edit did not apply"; exit 1; }
	@if $(MAKE) --no-print-directory bist-netlist-bist NETSIM_RUNS=$(NETSIM)/bad \
	    NETSIM_MACRO_MODEL=$(NETSIM)/bad/models/fakeram_256x128.v; then \
	  echo "bist-netlist-bad: macros that can't hold all ones passed"; exit 1; \
	else echo "bist-netlist-bad: the faulty macros were flagged, as they must be"; fi

.PHONY: netsim-models scan-shift scan-shift-lane scan-shift-engine $(SCAN_ENGINE_RUNS) scan-shift-bad bist-netlist \
  bist-netlist-bad $(addprefix bist-netlist-,$(BIST_TESTS))
