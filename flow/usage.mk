# Routing usage of the engine's gcells
#
#   make congestion-usage congestion-usage-bad

USAGE := $(BUILD)/usage
USAGE_THREADS ?= 4
USAGE_LAYERS ?= M2 M3 M4 M5 M6 M7
# the rows below the banks next to the crossbar, and those above them
USAGE_AREA ?= 100 136 270 145
USAGE_AREA_ABOVE ?= 100 222 270 231
USAGE_TOLERANCE ?= 1.0

# The inputs are named, not made prerequisites, so that this target never
# starts a stage of the engine. The script fails on a missing one.
USAGE_ENGINE := $(USAGE)/engine
USAGE_ENV = $(ENGINE_CORNER_ENV) CLOCK_TREE_BUILT=1

# usage_session DATABASE, OUT_DIR, PASS
define usage_session
	@test -f $(1) || { echo "congestion usage: missing input $(1)"; exit 1; }
	@mkdir -p $(2)
	@echo "usage: $(3) pass on $(1)"
	@$(USAGE_ENV) RESULTS_DIR=$(2) USAGE_DIR=$(2) USAGE_PASS=$(3) STAGE_DB=$(1) \
	  $(call layout,flow/usage.tcl,$(2)/$(3).log)
endef

USAGE_SCRIPT = python3 scripts/congestion_usage.py --layers $(USAGE_LAYERS) --area $(USAGE_AREA) --also-area $(USAGE_AREA_ABOVE) \
  --tolerance $(USAGE_TOLERANCE) --lef $(MACRO_LEFS) $(LANE)/ntt_lane.lef

# The global route stage's first route again on its input, whose totals its
# log gives, and the routed wires of the final database, in the router's
# terms.
congestion-usage-sessions: override THREADS = $(USAGE_THREADS)
congestion-usage-sessions:
	$(call usage_session,$(ENGINE)/4_1_cts.odb,$(USAGE_ENGINE),empty)
	$(call usage_session,$(ENGINE)/4_1_cts.odb,$(USAGE_ENGINE),route)
	$(call usage_session,$(ENGINE)/6_final.odb,$(USAGE_ENGINE),wires)

congestion-usage: congestion-usage-sessions
	$(USAGE_SCRIPT) --grid $(USAGE_ENGINE)/route --empty $(USAGE_ENGINE)/empty \
	  --check $(ENGINE)/5_1_grt.log $(USAGE_ENGINE)/route.log --check-resource $(USAGE_ENGINE)/empty.log --def $(ENGINE)/4_1_cts.def \
	  --title "ntt_engine, global route" --out $(USAGE)/engine_usage
	$(USAGE_SCRIPT) --grid $(USAGE_ENGINE)/wires --empty $(USAGE_ENGINE)/empty \
	  --check-resource $(ENGINE)/5_1_grt.log $(USAGE_ENGINE)/empty.log --def $(ENGINE)/6_final.def \
	  --title "ntt_engine, routed wires" --out $(USAGE)/engine_usage_wires

# The first route's log with M4's demand raised by a tenth, which
# the totals check must refuse.
congestion-usage-bad:
	@mkdir -p $(USAGE)/bad
	@test -f $(USAGE_ENGINE)/route.M4.csv || { echo "congestion-usage-bad: run make congestion-usage first"; exit 1; }
	@awk '/Final congestion report/ { table = 1 } table && $$1 == "M4" { $$3 = int($$3 * 1.1) } { print }' \
	  $(ENGINE)/5_1_grt.log > $(USAGE)/bad/5_1_grt.log
	@! cmp -s $(ENGINE)/5_1_grt.log $(USAGE)/bad/5_1_grt.log || { echo "congestion-usage-bad: the edit did not apply"; exit 1; }
	@if $(USAGE_SCRIPT) --grid $(USAGE_ENGINE)/route --empty $(USAGE_ENGINE)/empty --check $(USAGE)/bad/5_1_grt.log \
	  --def $(ENGINE)/4_1_cts.def --title "doctored log" --out $(USAGE)/bad/engine_usage > $(USAGE)/bad/check.log 2>&1; then \
	  cat $(USAGE)/bad/check.log; echo "congestion-usage-bad: a log with M4's demand 10% higher passed"; exit 1; \
	elif grep -q 'M4 demand [0-9]* against [0-9]* in $(USAGE)/bad/5_1_grt.log' $(USAGE)/bad/check.log; then \
	  tail -1 $(USAGE)/bad/check.log; echo "congestion-usage-bad: refused, as it must be"; \
	else tail -3 $(USAGE)/bad/check.log; echo "congestion-usage-bad: refused, but not for M4's demand"; exit 1; fi

.PHONY: congestion-usage congestion-usage-sessions congestion-usage-bad
