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

# In func and mbist the constraints cut clk from the lanes' scan inputs,
# which leaves the first register behind each one that a clk lockup latch
# drives untimed, and no other endpoint may be. The session finds those
# inputs from the latches.
flat_cut = $(if $(filter shift,$(call flat_mode,$(1))),,clk)

# The final netlists are targets of the layout, and as prerequisites they
# would start its stages. The stamp therefore reads the inputs as they stand.
$(FLAT_SESSIONS:%=$(FLAT)/%.stamp): $(FLAT)/%.stamp: FORCE
	@mkdir -p $(@D)
	@for input in $(FLAT_INPUTS); do test -f $$input || { echo "flat timing: no $$input"; exit 1; }; done
	@{ sha256sum $(FLAT_INPUTS) | sed 's/ .*//'; echo '$* $(VT) $(call flat_cut,$*)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi

$(FLAT_SESSIONS:%=$(FLAT)/%.txt): $(FLAT)/%.txt: $(FLAT)/%.stamp
	@echo "flat timing: $(call flat_corner,$*) corner, $(call flat_mode,$*) mode"
	@rm -f $(FLAT)/$*.txt $(FLAT)/$*.rpt
	@FLAT_CORNER=$(call flat_corner,$*) NTT_MODE=$(call flat_mode,$*) FLAT_LIB_FILES="$(call flat_libs,$*)" \
	  FLAT_ENGINE_NETLIST=$(FLAT_ENGINE)/6_final.v FLAT_LANE_NETLIST=$(FLAT_LANE)/6_final.v \
	  FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SPEF) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) FLAT_SDC=$(FLAT_SDC) \
	  FLAT_CUT_CLOCK='$(call flat_cut,$*)' \
	  FLAT_REPORT=$(FLAT)/$* $(call layout,flow/flat_timing.tcl,$(FLAT)/$*.log)

# Register to register paths, across the lane boundary, between lanes and
# inside either level, and the paths from and to the ports are judged,
# setup at the slow corner and hold at both, against the floors of +20 ps
# setup and +5 ps hold that release 2.0 keeps. The unconstrained endpoints
# must be exactly those behind the cut scan inputs. A line that does not
# read as corner, mode and figures fails like a miss.
FLAT_SETUP_FLOOR ?= 20
FLAT_HOLD_FLOOR ?= 5
flat_judge = awk -v corner=$(call flat_corner,$(1)) -v mode=$(call flat_mode,$(1)) \
  -v setup_floor=$(FLAT_SETUP_FLOOR) -v hold_floor=$(FLAT_HOLD_FLOOR) ' \
  function number(text) { return text ~ /^[-+]?[0-9]+(\.[0-9]+)?$$/ } \
  function judge(label, name,   count, figures) { \
    count = split(value[label], figures, "/"); \
    if (count != (corner == "slow" ? 2 : 1) || !number(figures[1]) || !number(figures[count])) { unreadable = 1; return } \
    if (corner == "slow" && figures[1] < setup_floor) { print "flat timing: " name " setup misses at " corner " in " mode \
      ", " figures[1] " ps against the " setup_floor " ps floor"; failed = 1 } \
    if (figures[count] < hold_floor) { print "flat timing: " name " hold misses at " corner " in " mode \
      ", " figures[count] " ps against the " hold_floor " ps floor"; failed = 1 } \
  } \
  NR == 1 && $$1 == corner && $$2 == mode { for (field = 3; field < NF; field += 2) value[$$field] = $$(field + 1) } \
  END { \
    judge("registers", "register"); judge("ports", "port"); \
    if (NR != 1 || unreadable || !number(value["setup"]) || !number(value["hold"]) \
      || value["unconstrained"] !~ /^[0-9]+$$/ || value["cut-scan"] !~ /^[0-9]+$$/ \
      || value["cut-inputs"] !~ /^[0-9]+$$/ || (mode == "shift") != (value["cut-inputs"] == 0)) { \
      print "flat timing: " FILENAME " does not read as a summary line"; exit 1 } \
    cut = value["cut-inputs"]; \
    if (value["unconstrained"] != cut || value["cut-scan"] != cut) { \
      print "flat timing: " value["unconstrained"] " unconstrained endpoints at " corner " in " mode \
        ", " value["cut-scan"] " of them behind the cut scan inputs, where " cut " are expected"; failed = 1 } \
    exit failed \
  }' $(FLAT)/$(1).txt

flat-timing: $(FLAT_SESSIONS:%=$(FLAT)/%.txt)
	@cat $^ > $(FLAT)/summary.txt
	@cat $(FLAT)/summary.txt
	@failed=; $(foreach session,$(FLAT_SESSIONS),$(call flat_judge,$(session)) || failed=1;) \
	if [ -n "$$failed" ]; then echo "flat timing: FAIL, reports in $(FLAT)"; exit 1; fi; \
	echo "flat timing: pass"

# refuse CASE, WHAT, MESSAGE, VARIABLES: the check on a copy of the
# constraints edited by tests/cases/flat_CASE_bad.sed must fail with MESSAGE
define flat_refuse
	@mkdir -p $(FLAT)/bad-$(1)
	@sed -f tests/cases/flat_$(1)_bad.sed $(FLAT_SDC) > $(FLAT)/bad-$(1)/ntt_engine.sdc
	@! cmp -s $(FLAT_SDC) $(FLAT)/bad-$(1)/ntt_engine.sdc || { echo "flat-timing-bad: the $(1) edit did not apply"; exit 1; }
	@$(MAKE) --no-print-directory flat-timing FLAT=$(FLAT)/bad-$(1) FLAT_SDC=$(FLAT)/bad-$(1)/ntt_engine.sdc $(4) \
	  > $(FLAT)/bad-$(1)/check.log 2>&1; status=$$?; cat $(FLAT)/bad-$(1)/check.log; \
	if [ $$status -eq 0 ]; then echo "flat-timing-bad: $(2) passed"; exit 1; fi; \
	grep -q '^flat timing: $(3)' $(FLAT)/bad-$(1)/check.log \
	  || { echo "flat-timing-bad: $(2) was not refused for it"; exit 1; }; \
	echo "flat-timing-bad: $(2) was refused, as it must be"
endef

# The same check on copies of the constraints, which it must refuse: with
# the core clock cut to 700 ps, with the column output given the whole clk
# period outside, which only the port paths see, and with the lanes' scan
# inputs cut from every clock, which one session shows. A hold floor of
# 40 ps, which no register path reaches, must fail too.
flat-timing-bad:
	@mkdir -p $(FLAT)/bad
	@sed 's/set clk_period 937.5$$/set clk_period 700/' $(FLAT_SDC) > $(FLAT)/bad/ntt_engine.sdc
	@! cmp -s $(FLAT_SDC) $(FLAT)/bad/ntt_engine.sdc || { echo "flat-timing-bad: the edit did not apply"; exit 1; }
	@if $(MAKE) --no-print-directory flat-timing FLAT=$(FLAT)/bad FLAT_SDC=$(FLAT)/bad/ntt_engine.sdc; then \
	  echo "flat-timing-bad: a 700 ps core clock passed"; exit 1; \
	else echo "flat-timing-bad: the 700 ps core clock was refused, as it must be"; fi
	$(call flat_refuse,ports,a column output with no time inside,port setup misses at slow in func,)
	$(call flat_refuse,untimed,a cut from every clock into the lanes' scan inputs,16 unconstrained endpoints at slow in func,FLAT_CORNERS=slow FLAT_MODES=func)
	@mkdir -p $(FLAT)/bad-floor
	@$(MAKE) --no-print-directory flat-timing FLAT=$(FLAT)/bad-floor FLAT_CORNERS=fast FLAT_MODES=func FLAT_HOLD_FLOOR=40 \
	  > $(FLAT)/bad-floor/check.log 2>&1; status=$$?; cat $(FLAT)/bad-floor/check.log; \
	if [ $$status -eq 0 ]; then echo "flat-timing-bad: a 40 ps hold floor passed"; exit 1; fi; \
	grep -q '^flat timing: register hold misses at fast in func, .* against the 40 ps floor' $(FLAT)/bad-floor/check.log \
	  || { echo "flat-timing-bad: a 40 ps hold floor was not refused for it"; exit 1; }; \
	echo "flat-timing-bad: a 40 ps hold floor was refused, as it must be"

.PHONY: flat-timing flat-timing-bad
