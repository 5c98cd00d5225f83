# Instances of both levels by class and stage, tied to the stage logs

INSTANCES ?= $(BUILD)/instances
INSTANCES_LANE ?= $(LANE)
INSTANCES_ENGINE ?= $(ENGINE)
INSTANCES_START ?= 2_3_scan
INSTANCES_STAGES ?= 3_1_gplace 3_2_place 4_1_cts 5_1_grt 5_2_route 6_final

# An ECO's stages are counted after the engine's 6_final, its own final
# DEF in a column of its own, when INSTANCES_ECO names its folder.
INSTANCES_ECO ?=
INSTANCES_ECO_NAME ?= $(notdir $(patsubst %/,%,$(INSTANCES_ECO)))
INSTANCES_ECO_STAGES ?= 7_1_patch 7_2_place 7_3_clock 7_4_scan 7_5_grt 7_6_route

INSTANCE_CLASSES = python3 scripts/instance_classes.py --cell-lef $(CELL_LEFS)
instance_stages = $(foreach stage,$(INSTANCES_STAGES),--stage $(stage) $(1)/$(stage).def $(1)/$(stage).log)
instance_eco_stages = $(foreach stage,$(INSTANCES_ECO_STAGES),--stage $(stage) $(1)/$(stage).def $(1)/$(stage).log) \
  --stage 6_final_eco $(1)/6_final.def $(1)/6_final.log

# count LEVEL, FOLDER, OUTPUT NAME, OPTIONS, FOLDER OF THE START
instance_count = echo "instance classes: $(1) from $(2)"; \
  $(INSTANCE_CLASSES) --title "$(1) ($(2))" --start $(or $(5),$(2))/$(INSTANCES_START).def $(4) \
    --ties $(INSTANCES)/$(3).ties.rst > $(INSTANCES)/$(3).rst 2> $(INSTANCES)/$(3).log; \
  status=$$?; cat $(INSTANCES)/$(3).rst $(INSTANCES)/$(3).log; \
  if [ -f $(INSTANCES)/$(3).ties.rst ]; then cat $(INSTANCES)/$(3).ties.rst; fi; test $$status -eq 0

count_lane = $(call instance_count,ntt_lane,$(INSTANCES_LANE),ntt_lane,$(call instance_stages,$(INSTANCES_LANE)))
count_engine = $(call instance_count,ntt_engine,$(INSTANCES_ENGINE),ntt_engine,$(call instance_stages,$(INSTANCES_ENGINE)))
count_eco = $(call instance_count,ntt_engine,$(INSTANCES_ECO),ntt_engine_$(INSTANCES_ECO_NAME),\
  $(call instance_stages,$(INSTANCES_ENGINE)) $(call instance_eco_stages,$(INSTANCES_ECO)) \
  --eco-prefix $(INSTANCES_ECO_NAME),$(INSTANCES_ENGINE))

instance-classes:
	@mkdir -p $(INSTANCES)
	@failed=; \
	{ $(count_lane); } || failed=1; \
	{ $(count_engine); } || failed=1; \
	$(if $(INSTANCES_ECO),{ $(count_eco); } || failed=1;) \
	if [ -n "$$failed" ]; then echo "instance classes: FAIL, faults listed in $(INSTANCES)/*.log"; exit 1; fi; \
	echo "instance classes: every stage's added cells agree with its log"

instance-classes-lane:
	@mkdir -p $(INSTANCES)
	@$(count_lane)

instance-classes-engine:
	@mkdir -p $(INSTANCES)
	@$(count_engine)

instance-classes-eco:
	@test -n "$(INSTANCES_ECO)" || { echo "instance classes: INSTANCES_ECO names no ECO folder"; exit 1; }
	@mkdir -p $(INSTANCES)
	@$(count_eco)

# A copy of the lane's stages with one hold count of the 4_1_cts log
# raised by one, one with the setup buffers of that log raised past what
# its removals and rebuilt cones can take back, and one with a hold buffer
# of the 5_2_route DEF renamed to a name that no class knows, must each
# fail on that stage and class.
INSTANCES_BAD := $(INSTANCES)/bad

# refuse CASE, STAGE, FILE, EDIT, PATTERN
define instance_refuse
	@rm -rf $(INSTANCES_BAD)/$(1)
	@mkdir -p $(INSTANCES_BAD)/$(1)
	@for stage in $(INSTANCES_START) $(INSTANCES_STAGES); do \
	  for kind in def log; do \
	    test -f $(INSTANCES_LANE)/$$stage.$$kind || { echo "instance-classes-bad: no $(INSTANCES_LANE)/$$stage.$$kind"; exit 1; }; \
	    ln -s $(abspath $(INSTANCES_LANE))/$$stage.$$kind $(INSTANCES_BAD)/$(1)/$$stage.$$kind; done; done
	@rm $(INSTANCES_BAD)/$(1)/$(2).$(3)
	@$(4) $(INSTANCES_LANE)/$(2).$(3) > $(INSTANCES_BAD)/$(1)/$(2).$(3)
	@! cmp -s $(INSTANCES_LANE)/$(2).$(3) $(INSTANCES_BAD)/$(1)/$(2).$(3) \
	  || { echo "instance-classes-bad: the $(1) edit did not apply"; exit 1; }
	@diff $(INSTANCES_LANE)/$(2).$(3) $(INSTANCES_BAD)/$(1)/$(2).$(3) | sed -n 's/^> */instance-classes-bad: $(1): now /p' | cut -c1-160
	@if $(INSTANCE_CLASSES) --title bad --start $(INSTANCES_BAD)/$(1)/$(INSTANCES_START).def \
	    $(call instance_stages,$(INSTANCES_BAD)/$(1)) > $(INSTANCES_BAD)/$(1)/check.rst 2> $(INSTANCES_BAD)/$(1)/check.log; then \
	  cat $(INSTANCES_BAD)/$(1)/check.log; echo "instance-classes-bad: the $(1) copy passed"; exit 1; fi
	@grep '^fault: \|^instance classes: ' $(INSTANCES_BAD)/$(1)/check.log
	@grep -q '$(strip $(5))' $(INSTANCES_BAD)/$(1)/check.log \
	  || { echo "instance-classes-bad: the $(1) copy failed, but not on its fault"; exit 1; }
	@echo "instance-classes-bad: the $(1) copy was refused, as it must be"
endef

instance-classes-bad:
	$(call instance_refuse,log,4_1_cts,log,awk -f tests/cases/instance_classes_log_bad.awk,\
	  ^fault: 4_1_cts: hold repair: .* the log inserts)
	$(call instance_refuse,cones,4_1_cts,log,awk -f tests/cases/instance_classes_cones_bad.awk,\
	  ^fault: 4_1_cts: setup repair: .* rebuilds cones of)
	$(call instance_refuse,def,5_2_route,def,sed -f tests/cases/instance_classes_def_bad.sed,\
	  ^fault: 5_2_route: the class of 1 cells cannot be told.* patch_buffer)

.PHONY: instance-classes instance-classes-lane instance-classes-engine instance-classes-eco instance-classes-bad

# Repair cells of both final netlists by the path that each serves, from
# the register, macro, lane or port pins before it to those after it
REPAIR_CONES = python3 scripts/repair_cones.py --lef $(CELL_LEFS) $(MACRO_LEFS)

repair_cone = echo "repair cones: $(1) from $(2)"; \
  $(REPAIR_CONES) $(3) --netlist $(2)/6_final.v --title "$(1) ($(2))" > $(INSTANCES)/$(1).cones.rst; \
  status=$$?; cat $(INSTANCES)/$(1).cones.rst; test $$status -eq 0

repair-cones:
	@mkdir -p $(INSTANCES)
	@$(call repair_cone,ntt_lane,$(INSTANCES_LANE),--depth 2)
	@$(call repair_cone,ntt_engine,$(INSTANCES_ENGINE),--lef $(INSTANCES_LANE)/ntt_lane.lef)

# A copy of the lane's netlist with one repair buffer made a cell that no
# LEF has must be refused by name.
repair-cones-bad:
	@test -f $(INSTANCES_LANE)/6_final.v || { echo "repair-cones-bad: no $(INSTANCES_LANE)/6_final.v"; exit 1; }
	@mkdir -p $(INSTANCES_BAD)/cones
	@awk '!done && $$2 ~ /^load_slew[0-9]+$$/ { sub(/^ *[A-Za-z0-9_]+/, " BUFx99_ASAP7_75t_R"); done = 1 } { print }' \
	  $(INSTANCES_LANE)/6_final.v > $(INSTANCES_BAD)/cones/6_final.v
	@test "$$(diff $(INSTANCES_LANE)/6_final.v $(INSTANCES_BAD)/cones/6_final.v | grep -c '^> .*BUFx99')" = 1 \
	  || { echo "repair-cones-bad: the edit did not apply"; exit 1; }
	@if $(REPAIR_CONES) --netlist $(INSTANCES_BAD)/cones/6_final.v --title bad > /dev/null 2> $(INSTANCES_BAD)/cones/check.log; then \
	  echo "repair-cones-bad: a netlist with an unknown cell passed"; exit 1; fi
	@cat $(INSTANCES_BAD)/cones/check.log
	@grep -q 'load_slew[0-9]* is a BUFx99_ASAP7_75t_R, which no LEF given has' $(INSTANCES_BAD)/cones/check.log \
	  || { echo "repair-cones-bad: the copy failed, but not on its unknown cell"; exit 1; }
	@echo "repair-cones-bad: the unknown cell was refused, as it must be"

.PHONY: repair-cones repair-cones-bad

# The top's routed instances against release 2.0's goal, 5% over the
# 16,000 of its estimate, taps, end caps, fill and spare cells aside.
INSTANCE_GOAL_ENGINE ?= 16800
instance_goal = awk -v goal=$(2) -v level=$(1) ' \
  /^instances without taps, end caps, fill and spare cells / { total = $$NF; gsub(",", "", total) } \
  END { \
    if (total !~ /^[0-9]+$$/) { print "instance goals: no total in " FILENAME; exit 1 } \
    verdict = (total + 0 <= goal + 0) ? "met" : "missed"; \
    print "instance goals: " level " routed " total " against " goal ", " verdict; exit verdict != "met" \
  }' $(INSTANCES)/$(1).rst

# It reads the count of make instance-classes, which must have run.
instance-goals:
	@test -f $(INSTANCES)/ntt_engine.rst || { echo "instance goals: no $(INSTANCES)/ntt_engine.rst, run make instance-classes"; exit 1; }
	@$(call instance_goal,ntt_engine,$(INSTANCE_GOAL_ENGINE))

instance-goals-bad:
	@test -f $(INSTANCES)/ntt_engine.rst || { echo "instance-goals-bad: no $(INSTANCES)/ntt_engine.rst, run make instance-classes"; exit 1; }
	@if $(call instance_goal,ntt_engine,100) > $(INSTANCES)/goals_bad.log; then \
	  cat $(INSTANCES)/goals_bad.log; echo "instance-goals-bad: a goal of 100 instances passed"; exit 1; fi
	@cat $(INSTANCES)/goals_bad.log
	@grep -q '^instance goals: ntt_engine routed [0-9]* against 100, missed' $(INSTANCES)/goals_bad.log \
	  || { echo "instance-goals-bad: a goal of 100 was not refused for it"; exit 1; }
	@echo "instance-goals-bad: a goal of 100 instances was refused, as it must be"

.PHONY: instance-goals instance-goals-bad
