# Commands of the installed synthesis and layout tools

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr

# the layout tool's own commands behind plain names, sourced by every stage
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# synthesize LEVEL_TOP, OUT_DIR, RTL, SDC, BLACKBOXES
define synthesize
	@env SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_RTL='$(3)' SYNTH_SDC='$(4)' SYNTH_SDC_DIR='$(SDC_HELPERS)' SYNTH_BLACKBOX='$(5)' \
	    SYNTH_LIBS='$(SLOW_LIBS) $(MACRO_SLOW_LIBS)' SYNTH_DONT_USE='$(DONT_USE_CELLS)' \
	    SYNTH_TECH_LEF='$(TECH_LEF)' SYNTH_LEFS='$(CELL_LEFS) $(MACRO_LEFS)' SYNTH_RC='$(KIT)/setRC.tcl' \
	    SYNTH_THREADS=$(THREADS) \
	  $(SYNTH_TOOL) --run-record $(2)/synth.run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; exit 1; }
endef

# a constraint that names nothing fails the stage
UNMATCHED_CODES := STA-0349|STA-0351|STA-0354|STA-0355|STA-0361|STA-0363|STA-0366|STA-0471|STA-0473

# layout SCRIPT, LOG: runs one stage script of flow/ on the exported variables
define layout
	$(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	  || { tail -40 $(2); exit 1; }; \
	  if grep -E '\[WARNING ($(UNMATCHED_CODES))\]' $(2); then echo "constraints name nothing, see $(2)"; exit 1; fi
endef

tool-versions:
	@$(SYNTH_TOOL) --version | head -1
	@$(LAYOUT_TOOL) -version | head -1
.PHONY: tool-versions

# LOG of a global route stage: fails where the last full route, or an
# incremental one after it, left gcell edges over their capacity
define no_route_overflow
	@awk '/GRT-9038\] Overflow of the first routes/ { over = 0 } \
	  /GRT-9010\]/ { over = 1; line = $$0 } \
	  END { if (over) { print "global route left overflow: " line; exit 1 } }' $(1)
endef

# The last global route of release 1.0's engine, which must be refused.
route-overflow-bad:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) route-overflow-check ROUTE_LOG=tools/route_overflow_bad.log; then \
	  echo "route-overflow-bad: a route with 191 edges over capacity passed"; exit 1; fi
	@echo "route-overflow-bad: the route with overflow was refused, as it must be"

route-overflow-check:
	$(call no_route_overflow,$(ROUTE_LOG))

.PHONY: route-overflow-bad route-overflow-check
