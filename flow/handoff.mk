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
HANDOFF_MODE_VIEWS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode).%.lib))

# The abstract's supply pins are the top straps that the chip lands on,
# and every layer up to them is obstructed.
HANDOFF_SUPPLY_ntt_lane := M6
HANDOFF_SUPPLY_ntt_engine := M8 M9
HANDOFF_OBS_ntt_lane := M1 M2 M3 M4 M5 M6
HANDOFF_OBS_ntt_engine := M1 M2 M3 M4 M5 M6 M7 M8 M9
HANDOFF_GDS_ntt_lane :=
HANDOFF_GDS_ntt_engine := --block ntt_lane=4

# The kit's Liberty at a corner, and a level's with its macros and lanes
# in a mode. The engine reads the lane's hand-off views, whose functional
# ones must equal those beside the lane's database (lane_views.txt). An
# engine handed off alone (HANDOFF_LEVELS=ntt_engine) reads the lane's views
# from HANDOFF_LANE_DIR, which holds an earlier hand-off of the lane.
HANDOFF_LANE_DIR ?= $(HANDOFF)/ntt_lane
handoff_kit_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))
handoff_lane_view = $(if $(filter ntt_engine,$(1)),$(HANDOFF_LANE_DIR)/ntt_lane.$(2).$(3).lib)
handoff_libs = $(call handoff_kit_libs,$(3)) $(MACRO_SLOW_LIBS) $(call handoff_lane_view,$(1),$(2),$(3))

HANDOFF_INPUTS_ntt_lane = $(addprefix $(HANDOFF_LANE)/6_final.,odb gds spef v) $(LANE_SDC)
HANDOFF_INPUTS_ntt_engine = $(addprefix $(HANDOFF_ENGINE)/6_final.,odb gds spef v) $(ENGINE_SDC) $(HANDOFF_LANE_VIEWS)
HANDOFF_VIEW_SCRIPTS := flow/handoff_views.tcl flow/view_model.tcl flow/load.tcl flow/checks.tcl scripts/handoff_derate.py $(LAYOUT_HOOKS)

# A constraint that names nothing in a read-back fails it, as in the layout.
HANDOFF_UNMATCHED = $(subst STA-,,$(subst STA-0,,$(UNMATCHED_CODES)))

# Parasitics that the timer can't place on the netlist are dropped with a
# warning, and the nets then time as if unwired. A net and an instance of one
# name do that, since the SPEF's node NAME:1 then reads as a pin of the
# instance.
HANDOFF_SPEF_WARNING := ^Warning [0-9]+: .*\.spef line

# open-tool session TOOL, SCRIPT, LOG
define handoff_session
	$(1) -no_init -no_splash -exit $(2) > $(3) 2>&1 || { tail -40 $(3); exit 1; }; \
	  if grep -E '^Warning ($(HANDOFF_UNMATCHED)):' $(3); then echo "constraints name nothing, see $(3)"; exit 1; fi; \
	  if grep -m 5 -E '$(HANDOFF_SPEF_WARNING)' $(3); then echo "parasitics not read in full, see $(3)"; exit 1; fi
endef

# Liberty of LEVEL in MODE at CORNER, in a session of its own and without
# drivers. The functional session at the slow corner also writes the
# abstract and the netlist with supplies. The functional views are copied
# to the names without a mode, which the engine's flow reads.
define handoff_view
$(HANDOFF)/$(1)/$(1).$(2).$(3).lib $(if $(filter func.slow,$(2).$(3)),$(addprefix $(HANDOFF)/$(1)/,$(1).lef $(1).pg.v check/$(1).outline)) &: \
  $(HANDOFF)/$(1)/$(1).odb $(call handoff_lane_view,$(1),$(2),$(3)) $(HANDOFF_VIEW_SCRIPTS)
	@echo "hand-off views: $(1), $(2) mode, $(3) corner"
	@DESIGN_NAME=$(1) SDC_FILE=$(HANDOFF_SDC_$(1)) ADDITIONAL_LEFS="$(HANDOFF_LEFS_$(1))" \
	  LIB_FILES="$(call handoff_libs,$(1),$(2),$(3))" NTT_MODE=$(2) NTT_VIEWS=1 VIEW_CORNER=$(3) \
	  STAGE_DB=$(HANDOFF)/$(1)/$(1).odb HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_CHECK=$(HANDOFF)/$(1)/check \
	  HANDOFF_SUPPLY_LAYERS="$(HANDOFF_SUPPLY_$(1))" $(call layout,flow/handoff_views.tcl,$(HANDOFF)/$(1)/check/views.$(2).$(3).log)
$(if $(filter func,$(2)),$(HANDOFF)/$(1)/$(1).$(3).lib: $(HANDOFF)/$(1)/$(1).func.$(3).lib
	cp $$< $$@)

# the layout's port paths in the timer, with the reference registers' clock arrival
$(HANDOFF)/$(1)/check/layout.$(2).$(3).txt: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef $(HANDOFF)/$(1)/check/ports.$(2).sdc \
  $(call handoff_lane_view,$(1),$(2),$(3)) flow/handoff_ports.tcl flow/handoff_port_slack.tcl
	@echo "port timing: $(1) layout, $(2) mode, $(3) corner"
	@DESIGN_NAME=$(1) NTT_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_LIB_FILES="$(call handoff_libs,$(1),$(2),$(3))" \
	  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef HANDOFF_SDC=$(HANDOFF)/$(1)/check/ports.$(2).sdc \
	  HANDOFF_PORTS=$(HANDOFF)/$(1)/check/ports.$(2).list HANDOFF_REFERENCES=$(HANDOFF)/$(1)/check/ports.$(2).references \
	  HANDOFF_REPORT=$$@ $(call handoff_session,$(HANDOFF_STA),flow/handoff_ports.tcl,$(HANDOFF)/$(1)/check/layout.$(2).$(3).log)

# the same ports through the view alone, on the same budgets counted from its clock pins
$(HANDOFF)/$(1)/check/view.$(2).$(3).txt: $(HANDOFF)/$(1)/$(1).$(2).$(3).lib $(HANDOFF)/$(1)/check/layout.$(2).$(3).txt \
  $(HANDOFF)/$(1)/check/wrapper.v scripts/handoff_budgets.py flow/handoff_wrapper.tcl flow/handoff_port_slack.tcl
	@echo "port timing: $(1) view, $(2) mode, $(3) corner"
	@python3 scripts/handoff_budgets.py budgets --sdc $(HANDOFF)/$(1)/check/ports.$(2).sdc \
	  --layout $(HANDOFF)/$(1)/check/layout.$(2).$(3).txt --out $(HANDOFF)/$(1)/check/wrapper.$(2).$(3).sdc
	@DESIGN_NAME=$(1) HANDOFF_LIB_FILES="$(call handoff_kit_libs,$(3))" HANDOFF_LIB=$(HANDOFF)/$(1)/$(1).$(2).$(3).lib \
	  HANDOFF_WRAPPER=$(HANDOFF)/$(1)/check/wrapper.v HANDOFF_BUDGETS=$(HANDOFF)/$(1)/check/wrapper.$(2).$(3).sdc \
	  HANDOFF_PORTS=$(HANDOFF)/$(1)/check/ports.$(2).list HANDOFF_REPORT=$$@ \
	  $(call handoff_session,$(HANDOFF_STA),flow/handoff_wrapper.tcl,$(HANDOFF)/$(1)/check/view.$(2).$(3).log)

# no port path better through the view than in the layout by more than 1 ps
$(HANDOFF)/$(1)/check/compare.$(2).$(3).txt: $(HANDOFF)/$(1)/check/layout.$(2).$(3).txt $(HANDOFF)/$(1)/check/view.$(2).$(3).txt \
  scripts/handoff_budgets.py
	@echo "read-back: $(1) view against the layout, $(2) mode, $(3) corner"
	@python3 scripts/handoff_budgets.py compare --layout $(HANDOFF)/$(1)/check/layout.$(2).$(3).txt \
	  --view $(HANDOFF)/$(1)/check/view.$(2).$(3).txt --level $(1) --mode $(2) --corner $(3) --out $$@ \
	  > $(HANDOFF)/$(1)/check/compare.$(2).$(3).log || { grep -m 20 fault: $(HANDOFF)/$(1)/check/compare.$(2).$(3).log; exit 1; }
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

# constraints of each mode with drivers, on all three corners
$(HANDOFF)/$(1)/$(1).%.sdc: $(HANDOFF)/$(1)/$(1).odb $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_lane_view,$(1),%,$(corner))) \
  flow/handoff_sdc.tcl flow/checks.tcl $(LAYOUT_HOOKS)
	@echo "hand-off constraints: $(1), $$* mode"
	@DESIGN_NAME=$(1) SDC_FILE=$$(HANDOFF_SDC_$(1)) ADDITIONAL_LEFS="$$(HANDOFF_LEFS_$(1))" NTT_MODE=$$* \
	  SLOW_LIB_FILES="$$(call handoff_libs,$(1),$$*,slow)" FAST_LIB_FILES="$$(call handoff_libs,$(1),$$*,fast)" \
	  TYPICAL_LIB_FILES="$$(call handoff_libs,$(1),$$*,typical)" STAGE_DB=$$< HANDOFF_DIR=$(HANDOFF)/$(1) \
	  $$(call layout,flow/handoff_sdc.tcl,$(HANDOFF)/$(1)/check/sdc.$$*.log)

# abstract, Liberty and the netlist with supplies in OpenROAD
$(HANDOFF)/$(1)/check/abstract.txt: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF_MODE_VIEWS:%=$(HANDOFF)/$(1)/$(1).%) \
  $(HANDOFF)/$(1)/$(1).pg.v $(HANDOFF)/$(1)/check/$(1).outline $(HANDOFF)/$(1)/$(1).func.sdc flow/handoff_check.tcl flow/checks.tcl
	@echo "read-back: $(1) abstract and Liberty"
	@DESIGN_NAME=$(1) ADDITIONAL_LEFS="$$(HANDOFF_LEFS_$(1))" HANDOFF_LEF=$(HANDOFF)/$(1)/$(1).lef \
	  HANDOFF_LIBS="$(HANDOFF_MODE_VIEWS:%=$(HANDOFF)/$(1)/$(1).%)" HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).pg.v \
	  HANDOFF_OUTLINE=$(HANDOFF)/$(1)/check/$(1).outline HANDOFF_SDC=$(HANDOFF)/$(1)/$(1).func.sdc \
	  HANDOFF_SUPPLY_LAYERS="$(HANDOFF_SUPPLY_$(1))" HANDOFF_OBS_LAYERS="$(HANDOFF_OBS_$(1))" HANDOFF_REPORT=$$@ \
	  $$(call handoff_session,$(HANDOFF_OPENROAD),flow/handoff_check.tcl,$(HANDOFF)/$(1)/check/abstract.log)

# netlist, parasitics and each mode's constraints in the timer
$(HANDOFF)/$(1)/check/timing.%.txt: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef $(HANDOFF)/$(1)/$(1).%.sdc \
  $(call handoff_lane_view,$(1),%,slow) flow/handoff_timing.tcl
	@echo "read-back: $(1) netlist, parasitics and $$* constraints"
	@DESIGN_NAME=$(1) NTT_MODE=$$* HANDOFF_LIB_FILES="$$(call handoff_libs,$(1),$$*,slow)" \
	  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef HANDOFF_SDC=$(HANDOFF)/$(1)/$(1).$$*.sdc \
	  HANDOFF_REPORT=$$@ $$(call handoff_session,$(HANDOFF_STA),flow/handoff_timing.tcl,$(HANDOFF)/$(1)/check/timing.$$*.log)

# each mode's constraints for port timing at any corner, with their ports and reference registers
$(HANDOFF)/$(1)/check/ports.%.sdc $(HANDOFF)/$(1)/check/ports.%.list $(HANDOFF)/$(1)/check/ports.%.references &: \
  $(HANDOFF)/$(1)/$(1).%.sdc scripts/handoff_budgets.py
	python3 scripts/handoff_budgets.py prepare --sdc $$< --out $(HANDOFF)/$(1)/check/ports.$$*.sdc \
	  --ports $(HANDOFF)/$(1)/check/ports.$$*.list --references $(HANDOFF)/$(1)/check/ports.$$*.references

$(HANDOFF)/$(1)/check/wrapper.v: $(HANDOFF)/$(1)/$(1).v scripts/handoff_budgets.py
	python3 scripts/handoff_budgets.py wrapper --netlist $$< --top $(1) --out $$@

# GDS in KLayout
$(HANDOFF)/$(1)/check/gds.txt: $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/check/$(1).outline scripts/handoff_gds.py
	@echo "read-back: $(1) GDS"
	@python3 scripts/handoff_gds.py --gds $(HANDOFF)/$(1)/$(1).gds --top $(1) --outline $(HANDOFF)/$(1)/check/$(1).outline \
	  $(HANDOFF_GDS_$(1)) --empty 'fakeram_.*' --report $$@

HANDOFF_VIEWS_$(1) := $(addprefix $(HANDOFF)/$(1)/$(1).,odb gds v pg.v spef lef $(HANDOFF_CORNERS:%=%.lib) \
  $(HANDOFF_MODE_VIEWS) $(HANDOFF_MODES:%=%.sdc))
HANDOFF_CHECKS_$(1) := $(addprefix $(HANDOFF)/$(1)/check/,abstract.txt gds.txt $(HANDOFF_MODES:%=timing.%.txt) \
  $(HANDOFF_MODE_VIEWS:%.lib=compare.%.txt))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_view,$(level),$(mode),$(corner))))))

# The engine was built and timed on the lane's views beside its database,
# so the lane's hand-off views must be those files.
$(HANDOFF)/ntt_lane/check/lane_views.txt: $(HANDOFF_LANE_DIR)/ntt_lane.lef $(HANDOFF_CORNERS:%=$(HANDOFF_LANE_DIR)/ntt_lane.%.lib)
	@for view in $(notdir $^); do \
	  cmp -s $(HANDOFF_LANE_DIR)/$$view $(HANDOFF_LANE)/$$view \
	    || { echo "handoff: $(HANDOFF_LANE)/$$view is not the view of the lane's database"; exit 1; }; \
	done
	@echo "ntt_lane views: $(notdir $^) equal those beside the database in $(HANDOFF_LANE)" > $@

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_VIEWS_$(level)))
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CHECKS_$(level))) $(HANDOFF)/ntt_lane/check/lane_views.txt

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@cat $(HANDOFF_CHECKS) > $(HANDOFF)/summary.txt
	@cat $(HANDOFF)/summary.txt
	@echo "handoff: every view of $(subst ntt_lane ntt_engine,both levels,$(HANDOFF_LEVELS)) written and read back"

# The engine's abstract with the pin in_valid taken out, and its
# functional view at the slow corner twice doctored: with the setup arc of
# in_valid turned into a second hold arc, and with every hold constraint of
# out_ready set to 0. The read-back must refuse each, naming the pin. The
# engine's parasitics with a pin that no cell has must stop the layout's port
# timing, and the load sweep of out_valid put 9 ns late must stop the view.
HANDOFF_BAD := $(HANDOFF)/bad
HANDOFF_ENGINE_DIR := $(HANDOFF)/ntt_engine
HANDOFF_ENGINE_CHECK := $(HANDOFF_ENGINE_DIR)/check
HANDOFF_BAD_CASES := arc hold

# doctored view CASE through the wrapper and the comparison, which must fail on PATTERN
define handoff_bad_view
	@python3 scripts/handoff_budgets.py budgets --sdc $(HANDOFF_ENGINE_CHECK)/ports.func.sdc \
	  --layout $(HANDOFF_ENGINE_CHECK)/layout.func.slow.txt --out $(HANDOFF_BAD)/$(1)/wrapper.func.slow.sdc
	@DESIGN_NAME=ntt_engine HANDOFF_LIB_FILES="$(SLOW_LIBS)" HANDOFF_LIB=$(HANDOFF_BAD)/$(1)/ntt_engine.func.slow.lib \
	  HANDOFF_WRAPPER=$(HANDOFF_ENGINE_CHECK)/wrapper.v HANDOFF_BUDGETS=$(HANDOFF_BAD)/$(1)/wrapper.func.slow.sdc \
	  HANDOFF_PORTS=$(HANDOFF_ENGINE_CHECK)/ports.func.list HANDOFF_REPORT=$(HANDOFF_BAD)/$(1)/view.func.slow.txt \
	  $(HANDOFF_STA) -no_init -no_splash -exit flow/handoff_wrapper.tcl > $(HANDOFF_BAD)/$(1)/view.func.slow.log 2>&1 \
	  || { tail -20 $(HANDOFF_BAD)/$(1)/view.func.slow.log; echo "handoff-bad: the $(1) case did not reach the comparison"; exit 1; }
	@if python3 scripts/handoff_budgets.py compare --layout $(HANDOFF_ENGINE_CHECK)/layout.func.slow.txt \
	    --view $(HANDOFF_BAD)/$(1)/view.func.slow.txt --level ntt_engine --mode func --corner slow \
	    --out $(HANDOFF_BAD)/$(1)/compare.func.slow.txt > $(HANDOFF_BAD)/$(1)/compare.func.slow.log 2>&1; then \
	  echo "handoff-bad: the $(1) case passed the comparison"; exit 1; fi
	@grep 'fault:' $(HANDOFF_BAD)/$(1)/compare.func.slow.log
	@grep -q '$(2)' $(HANDOFF_BAD)/$(1)/compare.func.slow.log \
	  || { echo "handoff-bad: the comparison did not name the doctored pin of the $(1) case"; exit 1; }
endef

handoff-bad: $(HANDOFF_VIEWS_ntt_engine) $(HANDOFF_ENGINE_CHECK)/ntt_engine.outline $(HANDOFF_ENGINE_CHECK)/wrapper.v \
  $(HANDOFF_ENGINE_CHECK)/layout.func.slow.txt
	@mkdir -p $(HANDOFF_BAD_CASES:%=$(HANDOFF_BAD)/%) $(HANDOFF_BAD)/spef $(HANDOFF_BAD)/loads
	@sed -f tests/cases/handoff_lef_bad.sed $(HANDOFF_ENGINE_DIR)/ntt_engine.lef > $(HANDOFF_BAD)/ntt_engine.lef
	@! cmp -s $(HANDOFF_ENGINE_DIR)/ntt_engine.lef $(HANDOFF_BAD)/ntt_engine.lef || { echo "handoff-bad: the abstract's edit did not apply"; exit 1; }
	@for case in $(HANDOFF_BAD_CASES); do \
	  sed -f tests/cases/handoff_$${case}_bad.sed $(HANDOFF_ENGINE_DIR)/ntt_engine.func.slow.lib > $(HANDOFF_BAD)/$$case/ntt_engine.func.slow.lib; \
	  ! cmp -s $(HANDOFF_ENGINE_DIR)/ntt_engine.func.slow.lib $(HANDOFF_BAD)/$$case/ntt_engine.func.slow.lib \
	    || { echo "handoff-bad: the view's $$case edit did not apply"; exit 1; }; \
	done

	@if DESIGN_NAME=ntt_engine ADDITIONAL_LEFS="$(HANDOFF_LEFS_ntt_engine)" HANDOFF_LEF=$(HANDOFF_BAD)/ntt_engine.lef \
	    HANDOFF_LIBS="$(HANDOFF_MODE_VIEWS:%=$(HANDOFF_ENGINE_DIR)/ntt_engine.%)" HANDOFF_NETLIST=$(HANDOFF_ENGINE_DIR)/ntt_engine.pg.v \
	    HANDOFF_OUTLINE=$(HANDOFF_ENGINE_CHECK)/ntt_engine.outline HANDOFF_SDC=$(HANDOFF_ENGINE_DIR)/ntt_engine.func.sdc \
	    HANDOFF_SUPPLY_LAYERS="$(HANDOFF_SUPPLY_ntt_engine)" HANDOFF_OBS_LAYERS="$(HANDOFF_OBS_ntt_engine)" \
	    HANDOFF_REPORT=$(HANDOFF_BAD)/abstract.txt $(HANDOFF_OPENROAD) -no_init -no_splash -exit flow/handoff_check.tcl \
	    > $(HANDOFF_BAD)/abstract.log 2>&1; then \
	  echo "handoff-bad: an abstract without in_valid passed"; exit 1; fi
	@grep 'fault:' $(HANDOFF_BAD)/abstract.log
	@grep -q 'fault: port in_valid of the netlist has no pin in the abstract' $(HANDOFF_BAD)/abstract.log \
	  || { echo "handoff-bad: the read-back did not name the missing pin"; exit 1; }

	$(call handoff_bad_view,arc,fault: input in_valid. ntt_engine func slow: setup path of .* none through the view)
	$(call handoff_bad_view,hold,fault: input out_ready. ntt_engine func slow: hold .* optimistic)

	@sed -f tests/cases/handoff_spef_bad.sed $(HANDOFF_ENGINE_DIR)/ntt_engine.spef > $(HANDOFF_BAD)/spef/ntt_engine.spef
	@! cmp -s $(HANDOFF_ENGINE_DIR)/ntt_engine.spef $(HANDOFF_BAD)/spef/ntt_engine.spef || { echo "handoff-bad: the parasitics' edit did not apply"; exit 1; }
	@if ( DESIGN_NAME=ntt_engine NTT_MODE=func HANDOFF_CORNER=slow HANDOFF_LIB_FILES="$(call handoff_libs,ntt_engine,func,slow)" \
	    HANDOFF_NETLIST=$(HANDOFF_ENGINE_DIR)/ntt_engine.v HANDOFF_SPEF=$(HANDOFF_BAD)/spef/ntt_engine.spef \
	    HANDOFF_SDC=$(HANDOFF_ENGINE_CHECK)/ports.func.sdc HANDOFF_PORTS=$(HANDOFF_ENGINE_CHECK)/ports.func.list \
	    HANDOFF_REFERENCES=$(HANDOFF_ENGINE_CHECK)/ports.func.references HANDOFF_REPORT=$(HANDOFF_BAD)/spef/layout.func.slow.txt \
	    $(call handoff_session,$(HANDOFF_STA),flow/handoff_ports.tcl,$(HANDOFF_BAD)/spef/layout.func.slow.log) ) \
	    > $(HANDOFF_BAD)/spef/session.log 2>&1; then \
	  echo "handoff-bad: the layout's port timing passed on parasitics with a pin that no cell has"; exit 1; fi
	@cat $(HANDOFF_BAD)/spef/session.log
	@grep -q 'parasitics not read in full' $(HANDOFF_BAD)/spef/session.log && grep -q ':NOPIN not found' $(HANDOFF_BAD)/spef/session.log \
	  || { echo "handoff-bad: the layout's port timing did not name the unread parasitics"; exit 1; }

	@sed -f tests/cases/handoff_loads_bad.sed $(HANDOFF_ENGINE_CHECK)/ntt_engine.func.slow.loads > $(HANDOFF_BAD)/loads/ntt_engine.func.slow.loads
	@! cmp -s $(HANDOFF_ENGINE_CHECK)/ntt_engine.func.slow.loads $(HANDOFF_BAD)/loads/ntt_engine.func.slow.loads \
	  || { echo "handoff-bad: the load sweep's edit did not apply"; exit 1; }
	@if python3 scripts/handoff_derate.py derate --model $(HANDOFF_ENGINE_CHECK)/ntt_engine.func.slow.model.lib \
	    --sdc $(HANDOFF_ENGINE_CHECK)/ntt_engine.func.slow.view.sdc --loads $(HANDOFF_BAD)/loads/ntt_engine.func.slow.loads \
	    --hold-margin 0 --output-margin 0 --out $(HANDOFF_BAD)/loads/ntt_engine.func.slow.lib > $(HANDOFF_BAD)/loads/derate.log 2>&1; then \
	  echo "handoff-bad: a view was written from a load sweep that disagrees with the model"; exit 1; fi
	@cat $(HANDOFF_BAD)/loads/derate.log
	@grep -q 'handoff: the cell_rise table of out_valid from clk reads' $(HANDOFF_BAD)/loads/derate.log \
	  || { echo "handoff-bad: the view writer did not name out_valid"; exit 1; }

	@echo "handoff-bad: the abstract without in_valid, the view without its setup arc, the view with the"
	@echo "handoff-bad: hold of out_ready taken off, the parasitics with an unknown pin and the load sweep"
	@echo "handoff-bad: that disagrees with the model were refused, as they must be"

.PHONY: handoff handoff-bad
