# The workload on the RTL and on the final netlists, for power, by poppy

POWER_SIM_TOOL ?= poppy
POWER_SIM_TIMEOUT ?= 1800
POWER_SIM = timeout $(POWER_SIM_TIMEOUT) $(POWER_SIM_TOOL) sim --threads 4 --seed 1 -nospecify

# Kit models. The netlists mix LVT and RVT cells, so each flavor gets a
# renamed copy of the RVT models, less the UDPs that the RVT files define.
# dff.v repeats three flops of the SEQ file without their UDPs. The kit's
# macro ORs a write into the old word, so the copy writes the word as given.
POWER_KIT_CELLS := $(filter-out %/dff.v,$(wildcard $(KIT)/verilog/stdcell/*.v))
POWER_RVT_CELLS := $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
POWER_KIT_MACRO := $(KIT)/verilog/fakeram_256x128.v

# power_sim_models FOLDER
define power_sim_models
	@test -n "$(POWER_RVT_CELLS)" -a -f $(POWER_KIT_MACRO) || { echo "power: no kit models under $(KIT)/verilog"; exit 1; }
	@mkdir -p $(1)
	@for vt in L SL; do \
	  for file in $(POWER_RVT_CELLS); do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file \
	      > $(1)/$$(basename $$file .v)_$$vt.v || exit 1; \
	  done; \
	done
	@sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $(POWER_KIT_MACRO) > $(1)/fakeram_256x128.v
	@! cmp -s $(POWER_KIT_MACRO) $(1)/fakeram_256x128.v || { echo "power: the macro's write was not corrected"; exit 1; }
endef

# power_sim_run FOLDER, NAME, SOURCES, TOPS, PLUSARGS: the models, then the
# sources; passes on exit 0 with BENCH PASS in FOLDER/NAME.log
define power_sim_run
	@{ for model in $(POWER_KIT_CELLS) $(1)/models/*.v; do echo "-v $$model"; done; \
	   for file in $(3); do echo $$file; done; } > $(1)/$(2).f
	@start=$$(date +%s); \
	$(POWER_SIM) -f $(1)/$(2).f $(foreach top,$(4),--top $(top)) $(5) > $(1)/$(2).log 2>&1; \
	  status=$$?; \
	  echo "power: $(2) run, exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(1)/$(2).log; then \
	    tail -5 $(1)/$(2).log; echo "power: no BENCH PASS; see $(1)/$(2).log"; exit 1; fi
endef
