# Clock-path slew of both final layouts, and shapes outside each level's outline

LAYOUT_CHECKS := $(BUILD)/layout-checks
LAYOUT_CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# clock-path slew, a session for each level, corner and mode
CLOCK_SLEW := $(LAYOUT_CHECKS)/clock_slew
CLOCK_SLEW_LANE ?= $(LANE)
CLOCK_SLEW_ENGINE ?= $(ENGINE)
CLOCK_SLEW_LANE_SPEF ?= $(CLOCK_SLEW_LANE)/6_final.spef
CLOCK_SLEW_ENGINE_SPEF ?= $(CLOCK_SLEW_ENGINE)/6_final.spef
CLOCK_SLEW_LANE_SDC ?= $(LANE_SDC)
CLOCK_SLEW_ENGINE_SDC ?= $(ENGINE_SDC)
CLOCK_SLEW_LEVELS ?= ntt_lane ntt_engine
CLOCK_SLEW_CORNERS ?= SS FF TT
CLOCK_SLEW_MODES ?= func shift mbist
CLOCK_SLEW_SESSIONS = $(foreach level,$(CLOCK_SLEW_LEVELS),$(foreach corner,$(CLOCK_SLEW_CORNERS),\
  $(foreach mode,$(CLOCK_SLEW_MODES),$(level)/$(corner)_$(mode))))

slew_level = $(patsubst %/,%,$(dir $(1)))
slew_corner = $(word 1,$(subst _, ,$(notdir $(1))))
slew_mode = $(word 2,$(subst _, ,$(notdir $(1))))
slew_libs = $(if $(filter SS,$(1)),$(SLOW_LIBS),$(if $(filter FF,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))

# The engine is timed flat, its netlist with the lane's, and the lane's
# parasitics read once for each of the four instances.
slew_netlists_ntt_lane = $(CLOCK_SLEW_LANE)/6_final.v
slew_netlists_ntt_engine = $(CLOCK_SLEW_ENGINE)/6_final.v $(CLOCK_SLEW_LANE)/6_final.v
slew_spef_ntt_lane = $(CLOCK_SLEW_LANE_SPEF)
slew_spef_ntt_engine = $(CLOCK_SLEW_ENGINE_SPEF)
slew_sdc_ntt_lane = $(CLOCK_SLEW_LANE_SDC)
slew_sdc_ntt_engine = $(CLOCK_SLEW_ENGINE_SDC)
slew_inputs = $(slew_netlists_$(1)) $(slew_spef_$(1)) $(CLOCK_SLEW_LANE_SPEF) $(slew_sdc_$(1)) flow/clock_slew.tcl

# The final netlists are targets of the layout, so the sessions take them
# as they stand rather than start its stages.
$(CLOCK_SLEW_SESSIONS:%=$(CLOCK_SLEW)/%.txt): $(CLOCK_SLEW)/%.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $(CLOCK_SLEW)/$*.txt $(CLOCK_SLEW)/$*.rpt
	@for input in $(call slew_inputs,$(call slew_level,$*)); do \
	  test -f $$input || { echo "clock slew: no $$input"; exit 1; }; done
	@echo "clock slew: $(call slew_level,$*) at $(call slew_corner,$*) in $(call slew_mode,$*)"
	@CLOCK_SLEW_LEVEL=$(call slew_level,$*) CLOCK_SLEW_CORNER=$(call slew_corner,$*) NTT_MODE=$(call slew_mode,$*) \
	  CLOCK_SLEW_LIB_FILES="$(call slew_libs,$(call slew_corner,$*))" CLOCK_SLEW_MACRO_LIB_FILES="$(MACRO_SLOW_LIBS)" \
	  CLOCK_SLEW_NETLISTS="$(slew_netlists_$(call slew_level,$*))" CLOCK_SLEW_SPEF=$(slew_spef_$(call slew_level,$*)) \
	  CLOCK_SLEW_LANE_SPEF=$(CLOCK_SLEW_LANE_SPEF) CLOCK_SLEW_SDC=$(slew_sdc_$(call slew_level,$*)) \
	  CLOCK_SLEW_REPORT=$(CLOCK_SLEW)/$* $(call layout,flow/clock_slew.tcl,$(CLOCK_SLEW)/$*.log)

# A summary line that does not read as level, corner, mode and figures
# fails like a pin over the limit.
slew_judge = awk -v level=$(call slew_level,$(1)) -v corner=$(call slew_corner,$(1)) -v mode=$(call slew_mode,$(1)) ' \
  function count(text) { return text ~ /^[0-9]+$$/ } \
  function number(text) { return text ~ /^[0-9]+(\.[0-9]+)?$$/ } \
  NR == 1 && NF == 21 && $$1 == level && $$2 == corner && $$3 == mode && $$4 == "pins" && count($$5) \
    && $$14 == "worst" && number($$15) && $$16 == "limit" && number($$17) && $$18 == "pin" \
    && $$20 == "over" && count($$21) { read = 1 } \
  END { \
    if (NR != 1 || !read) { print "clock slew: " FILENAME " does not read as a summary line"; exit 1 } \
    if ($$5 == 0) { print "clock slew: " level " at " corner " in " mode ": no clock pin was read"; exit 1 } \
    if ($$21 > 0) { print "clock slew: " level " at " corner " in " mode ": " $$21 " of " $$5 \
      " clock pins over the limit, worst " $$15 " ps at " $$19 " against " $$17 " ps"; exit 1 } \
  }' $(CLOCK_SLEW)/$(1).txt

# Release 2.0 holds both trees to 54 ps at the slow corner, 90% of the
# limit, because a reroute moved release 1.1's worst leaf by 4 ps.
CLOCK_SLEW_TARGET_SS ?= 54
slew_target = awk -v target=$(CLOCK_SLEW_TARGET_SS) -v name=$(1) \
  '$$15 + 0 > target + 0 { print "clock slew: " name ": worst " $$15 " ps at " $$19 ", over the " target " ps target at SS"; exit 1 }' \
  $(CLOCK_SLEW)/$(1).txt

clock-slew: $(CLOCK_SLEW_SESSIONS:%=$(CLOCK_SLEW)/%.txt)
	@$(foreach level,$(CLOCK_SLEW_LEVELS),cat $(filter $(CLOCK_SLEW)/$(level)/%,$^) > $(CLOCK_SLEW)/$(level).txt;)
	@cat $(CLOCK_SLEW_LEVELS:%=$(CLOCK_SLEW)/%.txt)
	@failed=; $(foreach session,$(CLOCK_SLEW_SESSIONS),$(call slew_judge,$(session)) || failed=1;) \
	$(foreach session,$(filter %/SS_func %/SS_shift %/SS_mbist,$(CLOCK_SLEW_SESSIONS)),$(call slew_target,$(session)) || failed=1;) \
	if [ -n "$$failed" ]; then echo "clock slew: FAIL, pins over the limit or target listed in $(CLOCK_SLEW)/*/*.rpt"; exit 1; fi; \
	echo "clock slew: pass, every pin within the limits and within $(CLOCK_SLEW_TARGET_SS) ps at SS"

# refuse CASE, WHAT, PATTERN, FILE, VARIABLES: the lane alone at TT in func
# on a doctored input must fail, and FILE must hold PATTERN
define slew_refuse
	@$(LAYOUT_CHECKS_MAKE) clock-slew CLOCK_SLEW=$(CLOCK_SLEW)/bad/$(1) CLOCK_SLEW_LEVELS=ntt_lane \
	  CLOCK_SLEW_CORNERS=TT CLOCK_SLEW_MODES=func $(5) > $(CLOCK_SLEW)/bad/$(1)/check.log 2>&1; status=$$?; \
	cat $(CLOCK_SLEW)/bad/$(1)/check.log; \
	if [ $$status -eq 0 ]; then echo "clock-slew-bad: $(2) passed"; exit 1; fi; \
	grep -q '$(3)' $(4) || { echo "clock-slew-bad: $(2) was not refused for it"; exit 1; }; \
	echo "clock-slew-bad: $(2) was refused, as it must be"
endef

# The lane's clk port net with a thousand times its capacitance must put
# the pin buffer behind it over the limit (the net is about 0.15 fF, so ten
# times changes nothing), a copy of the constraints with the limit lowered
# to 40 ps must fail against 40 ps, and a 20 ps target at SS must fail.
clock-slew-bad:
	@mkdir -p $(CLOCK_SLEW)/bad/spef $(CLOCK_SLEW)/bad/limit
	@awk -f tests/cases/clock_slew_spef_bad.awk $(CLOCK_SLEW_LANE_SPEF) > $(CLOCK_SLEW)/bad/spef/ntt_lane.spef
	$(call slew_refuse,spef,a clk net with a thousand times its capacitance,^over  clk_pin_buf[0-9]*/A ,\
	  $(CLOCK_SLEW)/bad/spef/ntt_lane/TT_func.rpt,CLOCK_SLEW_LANE_SPEF=$(CLOCK_SLEW)/bad/spef/ntt_lane.spef)
	@sed -f tests/cases/clock_slew_limit_bad.sed $(CLOCK_SLEW_LANE_SDC) > $(CLOCK_SLEW)/bad/limit/ntt_lane.sdc
	@! cmp -s $(CLOCK_SLEW_LANE_SDC) $(CLOCK_SLEW)/bad/limit/ntt_lane.sdc \
	  || { echo "clock-slew-bad: the constraints set no clock-path limit to lower"; exit 1; }
	$(call slew_refuse,limit,a clock-path limit of 40 ps,^clock slew: ntt_lane at TT in func: .* against 40.0 ps,\
	  $(CLOCK_SLEW)/bad/limit/check.log,CLOCK_SLEW_LANE_SDC=$(CLOCK_SLEW)/bad/limit/ntt_lane.sdc)
	@mkdir -p $(CLOCK_SLEW)/bad/target
	@$(LAYOUT_CHECKS_MAKE) clock-slew CLOCK_SLEW=$(CLOCK_SLEW)/bad/target CLOCK_SLEW_LEVELS=ntt_lane \
	  CLOCK_SLEW_CORNERS=SS CLOCK_SLEW_MODES=func CLOCK_SLEW_TARGET_SS=20 > $(CLOCK_SLEW)/bad/target/check.log 2>&1; status=$$?; \
	cat $(CLOCK_SLEW)/bad/target/check.log; \
	if [ $$status -eq 0 ]; then echo "clock-slew-bad: a 20 ps target at SS passed"; exit 1; fi; \
	grep -q '^clock slew: ntt_lane/SS_func: worst .* over the 20 ps target at SS' $(CLOCK_SLEW)/bad/target/check.log \
	  || { echo "clock-slew-bad: a 20 ps target at SS was not refused for it"; exit 1; }; \
	echo "clock-slew-bad: a 20 ps target at SS was refused, as it must be"

# shapes of the final layouts and hand-off abstracts outside their outlines
OUTLINE := $(LAYOUT_CHECKS)/outline
OUTLINE_DEFS ?= $(LANE)/6_final.def $(ENGINE)/6_final.def
OUTLINE_ABSTRACTS ?= $(HANDOFF)/ntt_lane/ntt_lane.lef $(HANDOFF)/ntt_engine/ntt_engine.lef
OUTLINE_LANE_VIEW ?= $(LANE)/ntt_lane.lef
OUTLINE_OPTIONS ?=
OUTLINE_CHECK = python3 scripts/check_outline.py --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(OUTLINE_LANE_VIEW) $(OUTLINE_OPTIONS)

outline:
	@for input in $(OUTLINE_DEFS) $(OUTLINE_ABSTRACTS) $(OUTLINE_LANE_VIEW); do \
	  test -f $$input || { echo "outline: no $$input"; exit 1; }; done
	@mkdir -p $(OUTLINE)
	@$(OUTLINE_CHECK) --def $(OUTLINE_DEFS) --abstract $(OUTLINE_ABSTRACTS) > $(OUTLINE)/check.log; \
	  status=$$?; cat $(OUTLINE)/check.log; exit $$status

# A copy of the lane with its clk pin moved past the north edge, and of its
# abstract with the clk pin shape stretched past it, must fail by name.
outline-bad:
	@for input in $(LANE)/6_final.def $(HANDOFF)/ntt_lane/ntt_lane.lef $(OUTLINE_LANE_VIEW); do \
	  test -f $$input || { echo "outline-bad: no $$input"; exit 1; }; done
	@mkdir -p $(OUTLINE)/bad
	@sed -f tests/cases/outline_def_bad.sed $(LANE)/6_final.def > $(OUTLINE)/bad/ntt_lane.def
	@sed -f tests/cases/outline_lef_bad.sed $(HANDOFF)/ntt_lane/ntt_lane.lef > $(OUTLINE)/bad/ntt_lane.lef
	@! cmp -s $(LANE)/6_final.def $(OUTLINE)/bad/ntt_lane.def || { echo "outline-bad: the DEF edit did not apply"; exit 1; }
	@! cmp -s $(HANDOFF)/ntt_lane/ntt_lane.lef $(OUTLINE)/bad/ntt_lane.lef || { echo "outline-bad: the LEF edit did not apply"; exit 1; }
	@if $(OUTLINE_CHECK) --def $(OUTLINE)/bad/ntt_lane.def --abstract $(OUTLINE)/bad/ntt_lane.lef > $(OUTLINE)/bad/check.log; then \
	  cat $(OUTLINE)/bad/check.log; echo "outline-bad: a clk pin past the north edge passed"; exit 1; fi
	@cat $(OUTLINE)/bad/check.log
	@grep -q '^outside: $(OUTLINE)/bad/ntt_lane.def: pin M[0-9]* clk .* past the north edge' $(OUTLINE)/bad/check.log \
	  || { echo "outline-bad: the check did not name the DEF's clk pin"; exit 1; }
	@grep -q '^outside: $(OUTLINE)/bad/ntt_lane.lef (ntt_lane): pin shape M[0-9]* clk .* past the north edge' $(OUTLINE)/bad/check.log \
	  || { echo "outline-bad: the check did not name the abstract's clk pin"; exit 1; }
	@echo "outline-bad: both clk pins past the north edge were refused, as they must be"

# What CI places: both levels with their power grids, and the lane's
# abstract. Global placement leaves cells up to a few nm over the edge until
# they are legalized, so only the fixed instances (macros, lanes, taps) are
# judged there.
ci-outline:
	@$(CI_MAKE) outline OUTLINE=$(CI)/outline OUTLINE_DEFS="$(CI_LANE)/3_1_gplace.def $(CI_ENGINE)/3_1_gplace.def" \
	  OUTLINE_ABSTRACTS=$(CI_LANE)/ntt_lane.lef OUTLINE_LANE_VIEW=$(CI_LANE)/ntt_lane.lef OUTLINE_OPTIONS=--fixed-instances-only

.PHONY: clock-slew clock-slew-bad outline outline-bad ci-outline
