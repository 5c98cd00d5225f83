# Hand-off views of the lane and the engine, each read back
#
#   make handoff handoff-bad

HANDOFF := $(BUILD)/handoff
HANDOFF_LANE ?= $(LANE)
HANDOFF_ENGINE ?= $(ENGINE)
HANDOFF_LEVELS := ntt_lane ntt_engine
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift mbist
HANDOFF_OPENROAD ?= openroad
HANDOFF_STA ?= sta

# each level's layout, constraints and macros
HANDOFF_FROM_ntt_lane = $(HANDOFF_LANE)
HANDOFF_FROM_ntt_engine = $(HANDOFF_ENGINE)
HANDOFF_SDC_ntt_lane = $(LANE_SDC)
HANDOFF_SDC_ntt_engine = $(ENGINE_SDC)
HANDOFF_LEFS_ntt_lane = $(MACRO_LEFS)
HANDOFF_LEFS_ntt_engine = $(MACRO_LEFS) $(HANDOFF_LANE)/ntt_lane.lef
HANDOFF_LANE_VIEWS = $(HANDOFF_LANE)/ntt_lane.lef $(HANDOFF_CORNERS:%=$(HANDOFF_LANE)/ntt_lane.%.lib)

# The abstract's supply pins are the top straps that the chip lands on,
# and every layer up to them is obstructed.
HANDOFF_SUPPLY_ntt_lane := M6
HANDOFF_SUPPLY_ntt_engine := M8 M9
HANDOFF_OBS_ntt_lane := M1 M2 M3 M4 M5 M6
HANDOFF_OBS_ntt_engine := M1 M2 M3 M4 M5 M6 M7 M8 M9
HANDOFF_GDS_ntt_lane :=
HANDOFF_GDS_ntt_engine := --block ntt_lane=4

# the kit's Liberty at a corner, and a level's with its macros and lanes
handoff_kit_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))
handoff_libs = $(call handoff_kit_libs,$(2)) $(MACRO_SLOW_LIBS) $(if $(filter ntt_engine,$(1)),$(HANDOFF_LANE)/ntt_lane.$(2).lib)

HANDOFF_INPUTS_ntt_lane = $(addprefix $(HANDOFF_LANE)/6_final.,odb gds spef v) $(LANE_SDC)
HANDOFF_INPUTS_ntt_engine = $(addprefix $(HANDOFF_ENGINE)/6_final.,odb gds spef v) $(ENGINE_SDC) $(HANDOFF_LANE_VIEWS)
HANDOFF_VIEW_SCRIPTS := flow/handoff_views.tcl flow/load.tcl flow/checks.tcl $(LAYOUT_HOOKS)

# A constraint that names nothing in a read-back fails it, as in the layout.
HANDOFF_UNMATCHED = $(subst STA-,,$(subst STA-0,,$(UNMATCHED_CODES)))

# open-tool session TOOL, SCRIPT, LOG
define handoff_session
	$(1) -no_init -no_splash -exit $(2) > $(3) 2>&1 || { tail -40 $(3); exit 1; }; \
	  if grep -E '^Warning ($(HANDOFF_UNMATCHED)):' $(3); then echo "constraints name nothing, see $(3)"; exit 1; fi
endef

# Liberty of LEVEL at CORNER in a session of its own, without drivers
define handoff_views
	@echo "hand-off views: $(1), $(2) corner"
	@DESIGN_NAME=$(1) SDC_FILE=$(HANDOFF_SDC_$(1)) ADDITIONAL_LEFS="$(HANDOFF_LEFS_$(1))" \
	  LIB_FILES="$(call handoff_libs,$(1),$(2))" NTT_MODE=func NTT_VIEWS=1 VIEW_CORNER=$(2) \
	  STAGE_DB=$(HANDOFF)/$(1)/$(1).odb HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_CHECK=$(HANDOFF)/$(1)/check \
	  HANDOFF_SUPPLY_LAYERS="$(HANDOFF_SUPPLY_$(1))" $(call layout,flow/handoff_views.tcl,$(HANDOFF)/$(1)/check/views.$(2).log)
endef

define handoff_level
# inputs as they stand, since the final databases are targets of the layout
$(HANDOFF)/$(1)/check/inputs.stamp: FORCE
	@mkdir -p $$(@D)
	@for input in $$(HANDOFF_INPUTS_$(1)); do test -f $$$$input || { echo "handoff: no $$$$input"; exit 1; }; done
	@{ sha256sum $$(HANDOFF_INPUTS_$(1)) | sed 's/ .*//'; echo '$$(VT)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed: $$@"; fi

# database, GDS with fill, netlist and parasitics as signed off
$(HANDOFF)/$(1)/$(1).odb: $(HANDOFF)/$(1)/check/inputs.stamp
	cp $$(HANDOFF_FROM_$(1))/6_final.odb $$@
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/$(1)/check/inputs.stamp
	cp $$(HANDOFF_FROM_$(1))/6_final.gds $$@
$(HANDOFF)/$(1)/$(1).v: $(HANDOFF)/$(1)/check/inputs.stamp
	cp $$(HANDOFF_FROM_$(1))/6_final.v $$@
$(HANDOFF)/$(1)/$(1).spef: $(HANDOFF)/$(1)/check/inputs.stamp
	cp $$(HANDOFF_FROM_$(1))/6_final.spef $$@

# Liberty at each corner, and with the slow one the abstract and the netlist with supplies
$(HANDOFF)/$(1)/$(1).slow.lib $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).pg.v \
  $(HANDOFF)/$(1)/check/$(1).slow.arrival $(HANDOFF)/$(1)/check/$(1).outline &: \
  $(HANDOFF)/$(1)/$(1).odb $(HANDOFF_VIEW_SCRIPTS)
	$$(call handoff_views,$(1),slow)
$(HANDOFF)/$(1)/$(1).fast.lib $(HANDOFF)/$(1)/check/$(1).fast.arrival &: $(HANDOFF)/$(1)/$(1).odb $(HANDOFF_VIEW_SCRIPTS)
	$$(call handoff_views,$(1),fast)
$(HANDOFF)/$(1)/$(1).typical.lib $(HANDOFF)/$(1)/check/$(1).typical.arrival &: $(HANDOFF)/$(1)/$(1).odb $(HANDOFF_VIEW_SCRIPTS)
	$$(call handoff_views,$(1),typical)

# constraints of each mode with drivers, on all three corners
$(HANDOFF)/$(1)/$(1).%.sdc: $(HANDOFF)/$(1)/$(1).odb flow/handoff_sdc.tcl flow/checks.tcl $(LAYOUT_HOOKS)
	@echo "hand-off constraints: $(1), $$* mode"
	@DESIGN_NAME=$(1) SDC_FILE=$$(HANDOFF_SDC_$(1)) ADDITIONAL_LEFS="$$(HANDOFF_LEFS_$(1))" NTT_MODE=$$* \
	  SLOW_LIB_FILES="$$(call handoff_libs,$(1),slow)" FAST_LIB_FILES="$$(call handoff_libs,$(1),fast)" \
	  TYPICAL_LIB_FILES="$$(call handoff_libs,$(1),typical)" STAGE_DB=$$< HANDOFF_DIR=$(HANDOFF)/$(1) \
	  $$(call layout,flow/handoff_sdc.tcl,$(HANDOFF)/$(1)/check/sdc.$$*.log)

# abstract, Liberty and the netlist with supplies in OpenROAD
$(HANDOFF)/$(1)/check/abstract.txt: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1).%.lib) \
  $(HANDOFF)/$(1)/$(1).pg.v $(HANDOFF)/$(1)/check/$(1).outline flow/handoff_check.tcl flow/checks.tcl
	@echo "read-back: $(1) abstract and Liberty"
	@DESIGN_NAME=$(1) ADDITIONAL_LEFS="$$(HANDOFF_LEFS_$(1))" HANDOFF_LEF=$(HANDOFF)/$(1)/$(1).lef \
	  HANDOFF_LIBS="$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1).%.lib)" HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).pg.v \
	  HANDOFF_OUTLINE=$(HANDOFF)/$(1)/check/$(1).outline HANDOFF_ARRIVAL=$(HANDOFF)/$(1)/check/$(1).slow.arrival \
	  HANDOFF_SUPPLY_LAYERS="$(HANDOFF_SUPPLY_$(1))" HANDOFF_OBS_LAYERS="$(HANDOFF_OBS_$(1))" HANDOFF_REPORT=$$@ \
	  $$(call handoff_session,$(HANDOFF_OPENROAD),flow/handoff_check.tcl,$(HANDOFF)/$(1)/check/abstract.log)

# netlist, parasitics and each mode's constraints in the timer
$(HANDOFF)/$(1)/check/timing.%.txt: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef $(HANDOFF)/$(1)/$(1).%.sdc flow/handoff_timing.tcl
	@echo "read-back: $(1) netlist, parasitics and $$* constraints"
	@DESIGN_NAME=$(1) NTT_MODE=$$* HANDOFF_LIB_FILES="$$(call handoff_libs,$(1),slow)" \
	  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef HANDOFF_SDC=$(HANDOFF)/$(1)/$(1).$$*.sdc \
	  HANDOFF_REPORT=$$@ $$(call handoff_session,$(HANDOFF_STA),flow/handoff_timing.tcl,$(HANDOFF)/$(1)/check/timing.$$*.log)

# each Liberty alone against the port budgets of the functional mode
$(HANDOFF)/$(1)/check/wrapper.v: $(HANDOFF)/$(1)/$(1).v scripts/handoff_budgets.py
	python3 scripts/handoff_budgets.py wrapper --netlist $$< --top $(1) --out $$@

$(HANDOFF)/$(1)/check/wrapper.%.txt: $(HANDOFF)/$(1)/$(1).%.lib $(HANDOFF)/$(1)/check/$(1).%.arrival \
  $(HANDOFF)/$(1)/$(1).func.sdc $(HANDOFF)/$(1)/check/wrapper.v scripts/handoff_budgets.py flow/handoff_wrapper.tcl
	@echo "read-back: $(1) Liberty at the $$* corner against its port budgets"
	@python3 scripts/handoff_budgets.py budgets --sdc $(HANDOFF)/$(1)/$(1).func.sdc \
	  --arrival $$$$(cat $(HANDOFF)/$(1)/check/$(1).$$*.arrival) \
	  --out $(HANDOFF)/$(1)/check/wrapper.$$*.sdc --ports $(HANDOFF)/$(1)/check/wrapper.$$*.ports
	@DESIGN_NAME=$(1) HANDOFF_CORNER=$$* HANDOFF_LIB_FILES="$$(call handoff_kit_libs,$$*)" \
	  HANDOFF_LIB=$(HANDOFF)/$(1)/$(1).$$*.lib HANDOFF_WRAPPER=$(HANDOFF)/$(1)/check/wrapper.v \
	  HANDOFF_BUDGETS=$(HANDOFF)/$(1)/check/wrapper.$$*.sdc HANDOFF_PORTS=$(HANDOFF)/$(1)/check/wrapper.$$*.ports \
	  HANDOFF_REPORT=$$@ $$(call handoff_session,$(HANDOFF_STA),flow/handoff_wrapper.tcl,$(HANDOFF)/$(1)/check/wrapper.$$*.log)

# GDS in KLayout
$(HANDOFF)/$(1)/check/gds.txt: $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/check/$(1).outline scripts/handoff_gds.py
	@echo "read-back: $(1) GDS"
	@python3 scripts/handoff_gds.py --gds $(HANDOFF)/$(1)/$(1).gds --top $(1) --outline $(HANDOFF)/$(1)/check/$(1).outline \
	  $(HANDOFF_GDS_$(1)) --empty 'fakeram_.*' --report $$@

HANDOFF_VIEWS_$(1) := $(addprefix $(HANDOFF)/$(1)/$(1).,odb gds v pg.v spef lef $(HANDOFF_CORNERS:%=%.lib) $(HANDOFF_MODES:%=%.sdc))
HANDOFF_CHECKS_$(1) := $(addprefix $(HANDOFF)/$(1)/check/,abstract.txt gds.txt $(HANDOFF_MODES:%=timing.%.txt) \
  $(HANDOFF_CORNERS:%=wrapper.%.txt))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The engine was built and timed on the lane's views beside its database,
# so the lane's hand-off views must be those files.
$(HANDOFF)/ntt_lane/check/lane_views.txt: $(HANDOFF)/ntt_lane/ntt_lane.lef $(HANDOFF_CORNERS:%=$(HANDOFF)/ntt_lane/ntt_lane.%.lib)
	@for view in $(notdir $^); do \
	  cmp -s $(HANDOFF)/ntt_lane/$$view $(HANDOFF_LANE)/$$view \
	    || { echo "handoff: $(HANDOFF_LANE)/$$view is not the view of the lane's database"; exit 1; }; \
	done
	@echo "ntt_lane views: $(notdir $^) equal those beside the database in $(HANDOFF_LANE)" > $@

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_VIEWS_$(level)))
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CHECKS_$(level))) $(HANDOFF)/ntt_lane/check/lane_views.txt

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@cat $(HANDOFF_CHECKS) > $(HANDOFF)/summary.txt
	@cat $(HANDOFF)/summary.txt
	@echo "handoff: every view of both levels written and read back"

# The engine's abstract with the pin in_valid taken out, and its slow
# view with that pin's setup arc turned into a second hold arc, which the
# read-back must refuse, each naming the pin.
HANDOFF_BAD := $(HANDOFF)/bad
HANDOFF_ENGINE_DIR := $(HANDOFF)/ntt_engine
handoff-bad: $(HANDOFF_VIEWS_ntt_engine) $(HANDOFF_ENGINE_DIR)/check/ntt_engine.slow.arrival \
  $(HANDOFF_ENGINE_DIR)/check/ntt_engine.outline $(HANDOFF_ENGINE_DIR)/check/wrapper.v
	@mkdir -p $(HANDOFF_BAD)
	@sed -f tests/cases/handoff_lef_bad.sed $(HANDOFF_ENGINE_DIR)/ntt_engine.lef > $(HANDOFF_BAD)/ntt_engine.lef
	@sed -f tests/cases/handoff_lib_bad.sed $(HANDOFF_ENGINE_DIR)/ntt_engine.slow.lib > $(HANDOFF_BAD)/ntt_engine.slow.lib
	@! cmp -s $(HANDOFF_ENGINE_DIR)/ntt_engine.lef $(HANDOFF_BAD)/ntt_engine.lef || { echo "handoff-bad: the abstract's edit did not apply"; exit 1; }
	@! cmp -s $(HANDOFF_ENGINE_DIR)/ntt_engine.slow.lib $(HANDOFF_BAD)/ntt_engine.slow.lib || { echo "handoff-bad: the view's edit did not apply"; exit 1; }
	@if DESIGN_NAME=ntt_engine ADDITIONAL_LEFS="$(HANDOFF_LEFS_ntt_engine)" HANDOFF_LEF=$(HANDOFF_BAD)/ntt_engine.lef \
	    HANDOFF_LIBS="$(HANDOFF_CORNERS:%=$(HANDOFF_ENGINE_DIR)/ntt_engine.%.lib)" HANDOFF_NETLIST=$(HANDOFF_ENGINE_DIR)/ntt_engine.pg.v \
	    HANDOFF_OUTLINE=$(HANDOFF_ENGINE_DIR)/check/ntt_engine.outline HANDOFF_ARRIVAL=$(HANDOFF_ENGINE_DIR)/check/ntt_engine.slow.arrival \
	    HANDOFF_SUPPLY_LAYERS="$(HANDOFF_SUPPLY_ntt_engine)" HANDOFF_OBS_LAYERS="$(HANDOFF_OBS_ntt_engine)" \
	    HANDOFF_REPORT=$(HANDOFF_BAD)/abstract.txt $(HANDOFF_OPENROAD) -no_init -no_splash -exit flow/handoff_check.tcl \
	    > $(HANDOFF_BAD)/abstract.log 2>&1; then \
	  echo "handoff-bad: an abstract without in_valid passed"; exit 1; fi
	@grep 'fault:' $(HANDOFF_BAD)/abstract.log
	@grep -q 'fault: port in_valid of the netlist has no pin in the abstract' $(HANDOFF_BAD)/abstract.log \
	  || { echo "handoff-bad: the read-back did not name the missing pin"; exit 1; }
	@python3 scripts/handoff_budgets.py budgets --sdc $(HANDOFF_ENGINE_DIR)/ntt_engine.func.sdc \
	  --arrival $$(cat $(HANDOFF_ENGINE_DIR)/check/ntt_engine.slow.arrival) \
	  --out $(HANDOFF_BAD)/wrapper.slow.sdc --ports $(HANDOFF_BAD)/wrapper.slow.ports
	@if DESIGN_NAME=ntt_engine HANDOFF_CORNER=slow HANDOFF_LIB_FILES="$(SLOW_LIBS)" HANDOFF_LIB=$(HANDOFF_BAD)/ntt_engine.slow.lib \
	    HANDOFF_WRAPPER=$(HANDOFF_ENGINE_DIR)/check/wrapper.v HANDOFF_BUDGETS=$(HANDOFF_BAD)/wrapper.slow.sdc \
	    HANDOFF_PORTS=$(HANDOFF_BAD)/wrapper.slow.ports HANDOFF_REPORT=$(HANDOFF_BAD)/wrapper.slow.txt \
	    $(HANDOFF_STA) -no_init -no_splash -exit flow/handoff_wrapper.tcl > $(HANDOFF_BAD)/wrapper.slow.log 2>&1; then \
	  echo "handoff-bad: a view without the setup arc of in_valid passed"; exit 1; fi
	@grep 'fault:' $(HANDOFF_BAD)/wrapper.slow.log
	@grep -q 'fault: input in_valid has no setup path through the view' $(HANDOFF_BAD)/wrapper.slow.log \
	  || { echo "handoff-bad: the read-back did not name the missing arc"; exit 1; }
	@echo "handoff-bad: the abstract without in_valid and the view without its setup arc were refused, as they must be"

.PHONY: handoff handoff-bad
