# Flat timing of the engine with its four lanes, from each level's final netlist and parasitics
#
#   make flat-timing flat-timing-bad

FLAT := $(BUILD)/flat
FLAT_LANE ?= $(LANE)
FLAT_ENGINE ?= $(ENGINE)
FLAT_LANE_SPEF ?= $(FLAT_LANE)/6_final.spef
FLAT_ENGINE_SPEF ?= $(FLAT_ENGINE)/6_final.spef
FLAT_SDC ?= $(ENGINE_SDC)

# a session for each corner and mode, since one session with several
# corners mixes their delays
FLAT_CORNERS ?= slow fast
FLAT_MODES ?= func mbist shift
FLAT_SESSIONS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))
FLAT_INPUTS = $(FLAT_ENGINE)/6_final.v $(FLAT_LANE)/6_final.v $(FLAT_ENGINE_SPEF) $(FLAT_LANE_SPEF) \
  $(FLAT_SDC) flow/flat_timing.tcl

flat_corner = $(word 1,$(subst _, ,$(1)))
flat_mode = $(word 2,$(subst _, ,$(1)))
flat_libs = $(if $(filter slow,$(call flat_corner,$(1))),$(SLOW_LIBS),$(FAST_LIBS)) $(MACRO_SLOW_LIBS)

# The final netlists are targets of the layout, and as prerequisites they
# would start its stages. The stamp therefore reads the inputs as they stand.
$(FLAT_SESSIONS:%=$(FLAT)/%.stamp): $(FLAT)/%.stamp: FORCE
	@mkdir -p $(@D)
	@for input in $(FLAT_INPUTS); do test -f $$input || { echo "flat timing: no $$input"; exit 1; }; done
	@{ sha256sum $(FLAT_INPUTS) | sed 's/ .*//'; echo '$* $(VT)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi

$(FLAT_SESSIONS:%=$(FLAT)/%.txt): $(FLAT)/%.txt: $(FLAT)/%.stamp
	@echo "flat timing: $(call flat_corner,$*) corner, $(call flat_mode,$*) mode"
	@rm -f $(FLAT)/$*.txt $(FLAT)/$*.rpt
	@FLAT_CORNER=$(call flat_corner,$*) NTT_MODE=$(call flat_mode,$*) FLAT_LIB_FILES="$(call flat_libs,$*)" \
	  FLAT_ENGINE_NETLIST=$(FLAT_ENGINE)/6_final.v FLAT_LANE_NETLIST=$(FLAT_LANE)/6_final.v \
	  FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SPEF) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) FLAT_SDC=$(FLAT_SDC) \
	  FLAT_REPORT=$(FLAT)/$* $(call layout,flow/flat_timing.tcl,$(FLAT)/$*.log)

# Register to register paths are judged, setup at the slow corner and hold
# at both, across the lane boundary, between lanes and inside either level.
# A line that does not read as corner, mode and figures fails like a miss.
flat-timing: $(FLAT_SESSIONS:%=$(FLAT)/%.txt)
	@cat $^ > $(FLAT)/summary.txt
	@cat $(FLAT)/summary.txt
	@for session in $(FLAT_SESSIONS); do \
	  awk -v corner=$${session%_*} -v mode=$${session#*_} ' \
	    function number(text) { return text ~ /^[-+]?[0-9]+(\.[0-9]+)?$$/ } \
	    NR == 1 && $$1 == corner && $$2 == mode && $$3 == "setup" && $$5 == "tns" && $$7 == "hold" \
	      && number($$4) && number($$6) && number($$8) && $$11 == "registers" { \
	      count = split($$12, figures, "/"); \
	      if (count == (corner == "slow" ? 2 : 1) && number(figures[1]) && number(figures[count])) { \
	        read = 1; setup = figures[1] + 0; hold = figures[count] + 0 } } \
	    END { \
	      if (!read || NR != 1) { print "flat timing: " FILENAME " does not read as a summary line"; exit 1 } \
	      if (corner == "slow" && setup < 0) { print "flat timing: setup misses at " corner " in " mode; exit 1 } \
	      if (hold < 0) { print "flat timing: hold misses at " corner " in " mode; exit 1 } \
	    }' $(FLAT)/$$session.txt || failed=1; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing: FAIL, reports in $(FLAT)"; exit 1; fi; \
	echo "flat timing: pass"

# The same check with the core clock cut to 700 ps in a copy of the
# constraints, which it must refuse.
flat-timing-bad:
	@mkdir -p $(FLAT)/bad
	@sed 's/set clk_period 937.5$$/set clk_period 700/' $(FLAT_SDC) > $(FLAT)/bad/ntt_engine.sdc
	@! cmp -s $(FLAT_SDC) $(FLAT)/bad/ntt_engine.sdc || { echo "flat-timing-bad: the edit did not apply"; exit 1; }
	@if $(MAKE) --no-print-directory flat-timing FLAT=$(FLAT)/bad FLAT_SDC=$(FLAT)/bad/ntt_engine.sdc; then \
	  echo "flat-timing-bad: a 700 ps core clock passed"; exit 1; \
	else echo "flat-timing-bad: the 700 ps core clock was refused, as it must be"; fi

.PHONY: flat-timing flat-timing-bad
