# Landing checks, run by make ci

CI := $(BUILD)/ci
CI_THREADS ?= 4
SIGNOFF ?= signoff

# The engine's mutants and coverage take in the lanes' RTL as well, so the
# lane's own run stops at the bench. Coverage runs since the RTL freeze.
CI_FUNCTION_CHECKS ?= lock,design,bench
CI_ENGINE_FUNCTION_CHECKS ?= $(CI_FUNCTION_CHECKS),coverage,mutants

# The flow runs into a build folder of its own, so a landing check never
# rebuilds the stages that layout work holds in build/lane and build/engine.
# The engine is placed on views of the placed lane, because CI does not
# route the lane.
CI_BUILD := $(CI)/flow
CI_LANE := $(CI_BUILD)/lane
CI_ENGINE := $(CI_BUILD)/engine
CI_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CI_FLOW = $(CI_MAKE) BUILD=$(CI_BUILD) THREADS=$(CI_THREADS) LANE_VIEW_DB=$(CI_LANE)/3_1_gplace.odb

include tools/equiv.mk

# Steps, their threads and the steps whose results they read. A step waits
# for every step that it needs, and fails at once where one of them failed.
# Steps take threads from the pool in the order listed, so the longest
# chains go first.
CI_STEPS := ci-function-engine ci-flow-lane ci-flow-engine ci-early-engine ci-early-lane ci-equiv \
  ci-floorplan ci-port-registers ci-outline ci-spares ci-xcheck ci-tap-reset ci-regs-crossing ci-function-lane

# The engine's coverage and mutants gain only a sixth from 8 threads to 12,
# because about half of their time (Yosys, the bench build, the proofs) runs
# on one to four cores, and the layout chain needs the other four.
ci-function-engine.threads := 8
ci-function-lane.threads := 4
ci-xcheck.threads := 1
ci-tap-reset.threads := 2
ci-regs-crossing.threads := 1

ci-flow-lane.threads := 4
ci-flow-engine.threads := 4
ci-flow-engine.needs := ci-flow-lane
ci-equiv.threads := 2
ci-equiv.needs := ci-flow-lane
ci-early-lane.threads := 4
ci-early-lane.needs := ci-flow-lane
ci-floorplan.threads := 1
ci-floorplan.needs := ci-flow-lane

ci-early-engine.threads := 4
ci-early-engine.needs := ci-flow-engine
ci-port-registers.threads := 1
ci-port-registers.needs := ci-flow-engine
ci-outline.threads := 1
ci-outline.needs := ci-flow-lane ci-flow-engine
ci-spares.threads := 1
ci-spares.needs := ci-flow-lane ci-flow-engine

# thread pool
# The machine has 15 cores. Three are kept for make, the sign-off command's
# own processes and its runs that start wide on one free core. Memory is not
# pooled, because all steps together peak at about 6 GB of the 48.
CI_CORES ?= 12
CI_LOG := $(CI)/log
ci_result = $(patsubst %,$(CI_LOG)/%.result,$(1))
ci_ready = $(foreach step,$(CI_STEPS),$(if $($(step).needs),,$(step)))
ci_before = $(if $(filter-out $(1),$(firstword $(2))),$(firstword $(2)) $(call ci_before,$(1),$(wordlist 2,$(words $(2)),$(2))))

ci:
	@$(foreach step,$(CI_STEPS),$(foreach need,$($(step).needs),$(if $(filter $(need),$(CI_STEPS)),,\
	  echo "ci: $(step) needs $(need), which is not in CI_STEPS"; exit 1;)))
	@rm -rf $(CI_LOG) $(CI)/steps.txt
	@mkdir -p $(CI_LOG)
	@echo $(CI_CORES) > $(CI_LOG)/pool
	@date +%s > $(CI_LOG)/start
	@touch $(CI_LOG)/pool.lock $(patsubst %,$(CI_LOG)/%.queued,$(ci_ready))
	@$(CI_MAKE) --keep-going -j $(words $(CI_STEPS)) --output-sync=target $(call ci_result,$(CI_STEPS)) || true
	@printf '%-20s %-6s %6s %8s %6s\n' step result time threads start > $(CI)/steps.txt
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  result=FAIL; seconds=0; threads=0; started=0; \
	  test ! -f $(CI_LOG)/$$step.result || read result seconds threads started < $(CI_LOG)/$$step.result; \
	  if [ $$result = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  printf '%-20s %-6s %4d s %8d %4d s\n' $$step $$result $$seconds $$threads $$started >> $(CI)/steps.txt; \
	done; \
	echo "== summary"; \
	cat $(CI)/steps.txt; \
	echo "$$passed passed, $$failed failed, $$(($$(date +%s) - $$(cat $(CI_LOG)/start))) s in all; logs in $(CI_LOG)"; \
	test $$failed -eq 0

# one step
# Its make gets the command line's variables but not the jobserver, so it
# builds one target at a time, as it would alone.
$(foreach step,$(CI_STEPS),$(eval $(call ci_result,$(step)): $(call ci_result,$($(step).needs))))

$(CI_LOG)/%.result: FORCE
	@threads=$(or $($*.threads),1); [ $$threads -le $(CI_CORES) ] || threads=$(CI_CORES); \
	started=$$(($$(date +%s) - $$(cat $(CI_LOG)/start))); \
	for need in $($*.needs); do \
	  grep -qs '^pass' $(CI_LOG)/$$need.result || { echo "$*: not run, because $$need did not pass" > $(CI_LOG)/$*.log; \
	    echo "FAIL 0 0 $$started" > $@; exit 0; }; \
	done; \
	touch $(CI_LOG)/$*.queued; \
	until flock $(CI_LOG)/pool.lock sh -c 'for step in $(call ci_before,$*,$(CI_STEPS)); do \
	    test ! -e $(CI_LOG)/$$step.queued || exit 1; done; \
	  free=$$(cat $(CI_LOG)/pool); test $$free -ge $$1 || exit 1; \
	  echo $$((free - $$1)) > $(CI_LOG)/pool; rm $(CI_LOG)/$*.queued' sh $$threads; do sleep 2; done; \
	started=$$(($$(date +%s) - $$(cat $(CI_LOG)/start))); \
	MAKEFLAGS='$(MAKEOVERRIDES)' $(CI_MAKE) $* CI_THREADS=$$threads EQUIV_THREADS=$$threads > $(CI_LOG)/$*.log 2>&1 \
	  && result=pass || result=FAIL; \
	flock $(CI_LOG)/pool.lock sh -c 'echo $$(($$(cat $(CI_LOG)/pool) + $$1)) > $(CI_LOG)/pool' sh $$threads; \
	echo "$$result $$(($$(date +%s) - $$(cat $(CI_LOG)/start) - started)) $$threads $$started" > $@
	@echo "== $*"
	@cat $(CI_LOG)/$*.log
	@echo "== $* $$(cut -d' ' -f1 $@), log in $(CI_LOG)/$*.log"

# Without the lane's constraints the lane flow must fail, the floorplan
# check must be reported as not run for it, the four-state check must still
# run, and the whole run must fail.
CI_BAD_RUN := $(CI)/runner_bad
ci-bad:
	@rm -rf $(CI_BAD_RUN)
	@mkdir -p $(CI_BAD_RUN)
	@if $(CI_MAKE) ci CI=$(CI_BAD_RUN) CI_STEPS='ci-flow-lane ci-floorplan ci-xcheck' \
	    LANE_SDC=$(CI_BAD_RUN)/missing.sdc > $(CI_BAD_RUN)/run.log 2>&1; then \
	  cat $(CI_BAD_RUN)/run.log; echo "ci-bad: the run passed without the lane's constraints"; exit 1; fi
	@cat $(CI_BAD_RUN)/run.log
	@grep -q '^ci-flow-lane  *FAIL' $(CI_BAD_RUN)/steps.txt || { echo "ci-bad: the lane flow did not fail"; exit 1; }
	@grep -qx 'ci-floorplan: not run, because ci-flow-lane did not pass' $(CI_BAD_RUN)/log/ci-floorplan.log \
	  || { echo "ci-bad: the floorplan check did not name the lane flow"; exit 1; }
	@grep -q '^ci-xcheck  *pass' $(CI_BAD_RUN)/steps.txt || { echo "ci-bad: the four-state check did not run"; exit 1; }
	@echo "ci-bad: the run failed, named the lane flow and still ran the four-state check, as it must"

# signoff_partial CONFIG, OUT, ARGUMENTS: only SIGNOFF PARTIAL with exit 0 passes
define signoff_partial
	@mkdir -p $(dir $(2))
	@$(SIGNOFF) run $(1) -j $(CI_THREADS) $(3) --out $(2) > $(2).log 2>&1; status=$$?; \
	  cat $(2).log; \
	  verdict=$$(grep -v '^ *$$' $(2).log | tail -n 1 | cut -d' ' -f1-2); \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "SIGNOFF PARTIAL" ]; then \
	    echo "$(1): exit $$status and '$$verdict', where SIGNOFF PARTIAL with exit 0 was due"; exit 1; \
	  fi
endef

# function and lock at both levels
ci-function-engine:
	$(call signoff_partial,signoff/ntt_engine.toml,$(CI)/engine_function,--only $(CI_ENGINE_FUNCTION_CHECKS))

ci-function-lane:
	$(call signoff_partial,signoff/ntt_lane.toml,$(CI)/lane_function,--only $(CI_FUNCTION_CHECKS))

# spare cells of both placed levels on their listed masters and sites
ci-spares:
	@$(CI_MAKE) spares BUILD=$(CI_BUILD) SPARE_STAGES=3_1_gplace

# no control output unknown after reset, in four states
ci-xcheck:
	@$(CI_MAKE) xcheck BUILD=$(CI_BUILD)

# trst_n released at every phase of tck, and the TAP that misses the first
# rising edge refused
ci-tap-reset:
	@$(CI_MAKE) tap-reset tap-reset-bad BUILD=$(CI_BUILD) TAP_RESET_THREADS=$(CI_THREADS)

# the register crossing under a port reset at slow core clocks, and its
# faulty copy refused
ci-regs-crossing:
	@$(CI_MAKE) regs-crossing regs-crossing-bad BUILD=$(CI_BUILD)

# the lane through global placement and scan stitching
ci-flow-lane:
	@$(CI_FLOW) ci-flow

# the engine through global placement, on the placed lane's views
ci-flow-engine:
	@$(CI_FLOW) engine-gplace

ci-equiv:
	$(call equivalence,ntt_lane,$(CI_LANE)/3_1_gplace.odb,$(CI_LANE)/synth/stages,$(CI)/equiv)

ci-equiv-bad:
	$(call equivalence_bad,$(CI)/equiv,$(CI)/equiv_bad)

# early sign-off of the placed lane and engine
ci-early-lane:
	@test -f $(CI_LANE)/3_1_gplace.def || { echo "early: no $(CI_LANE)/3_1_gplace.def"; exit 1; }
	$(call signoff_partial,signoff/ntt_lane.toml,$(CI)/lane_early,--early $(CI_LANE)/3_1_gplace.def)

ci-early-engine:
	@test -f $(CI_ENGINE)/3_1_gplace.def || { echo "early: no $(CI_ENGINE)/3_1_gplace.def"; exit 1; }
	$(call signoff_partial,signoff/ntt_engine.toml,$(CI)/engine_early,--early $(CI_ENGINE)/3_1_gplace.def)

# floorplan and scan targets of the placed lane
CI_FLOORPLAN_DEF ?= $(CI_LANE)/3_1_gplace.def
CI_ROUTE_SCRIPTS := flow/global_route.tcl flow/detail_route.tcl
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --lef $(CELL_LEFS) $(MACRO_LEFS) \
  --floorplan flow/lane_floorplan.tcl --route $(CI_ROUTE_SCRIPTS) --limits signoff/ntt_lane.limits.toml --def

ci-floorplan:
	@test -f $(CI_FLOORPLAN_DEF) || { echo "floorplan: no $(CI_FLOORPLAN_DEF)"; exit 1; }
	@$(FLOORPLAN_CHECK) $(CI_FLOORPLAN_DEF)

# A copy of the placed lane with one fault for each of four targets must
# fail, and name every fault.
CI_BAD := $(CI)/floorplan_bad
ci-check-floorplan-bad:
	@test -f $(CI_FLOORPLAN_DEF) || { echo "floorplan: no $(CI_FLOORPLAN_DEF)"; exit 1; }
	@mkdir -p $(CI_BAD)
	@sed -f tests/cases/floorplan_bad.sed $(CI_FLOORPLAN_DEF) > $(CI_BAD)/3_1_gplace.def
	@if $(FLOORPLAN_CHECK) $(CI_BAD)/3_1_gplace.def > $(CI_BAD)/check.log; then \
	  cat $(CI_BAD)/check.log; echo "floorplan: the check passed a doctored layout"; exit 1; fi
	@cat $(CI_BAD)/check.log
	@for fault in 'enters the halo' 'not on the north edge' 'away from the channel' 'chain 0 stops'; do \
	  grep -q "$$fault" $(CI_BAD)/check.log || { echo "floorplan: the check missed '$$fault'"; exit 1; }; \
	done
	@echo "floorplan: the doctored layout fails on all four faults, as it must"

# column port registers beside their pins, on the final engine or CI's placed one
PORT_REGISTERS_DEF ?= $(ENGINE)/6_final.def
PORT_REGISTERS_LANE_LEF ?= $(LANE)/ntt_lane.lef
PORT_REGISTERS_RUN ?= $(BUILD)/port_registers
PORT_REGISTERS_CHECK = python3 scripts/check_port_registers.py --lef $(CELL_LEFS) $(MACRO_LEFS) $(PORT_REGISTERS_LANE_LEF) --def
CI_PORT_REGISTERS = PORT_REGISTERS_DEF=$(CI_ENGINE)/3_1_gplace.def PORT_REGISTERS_LANE_LEF=$(CI_LANE)/ntt_lane.lef \
  PORT_REGISTERS_RUN=$(CI)/port_registers

port-registers:
	@for input in $(PORT_REGISTERS_DEF) $(PORT_REGISTERS_LANE_LEF); do \
	  test -f $$input || { echo "port registers: no $$input"; exit 1; }; done
	@$(PORT_REGISTERS_CHECK) $(PORT_REGISTERS_DEF)

# The input register of in_data[5] moved 31 um in must fail, by name.
port-registers-bad:
	@for input in $(PORT_REGISTERS_DEF) $(PORT_REGISTERS_LANE_LEF); do \
	  test -f $$input || { echo "port-registers-bad: no $$input"; exit 1; }; done
	@mkdir -p $(PORT_REGISTERS_RUN)/bad
	@sed -f tests/cases/port_registers_bad.sed $(PORT_REGISTERS_DEF) > $(PORT_REGISTERS_RUN)/bad/engine.def
	@! cmp -s $(PORT_REGISTERS_DEF) $(PORT_REGISTERS_RUN)/bad/engine.def || { echo "port-registers-bad: the edit did not apply"; exit 1; }
	@if $(PORT_REGISTERS_CHECK) $(PORT_REGISTERS_RUN)/bad/engine.def > $(PORT_REGISTERS_RUN)/bad/check.log; then \
	  cat $(PORT_REGISTERS_RUN)/bad/check.log; echo "port-registers-bad: a data register 31 um from its pin passed"; exit 1; fi
	@cat $(PORT_REGISTERS_RUN)/bad/check.log
	@grep -q '^FAIL  in_data: .*u_in_if\.data_q\[5\] lies' $(PORT_REGISTERS_RUN)/bad/check.log \
	  || { echo "port-registers-bad: the check did not name u_in_if.data_q[5]"; exit 1; }
	@echo "port-registers-bad: the moved register was refused, as it must be"

ci-port-registers:
	@$(CI_MAKE) port-registers $(CI_PORT_REGISTERS)

ci-port-registers-bad:
	@$(CI_MAKE) port-registers-bad $(CI_PORT_REGISTERS)

.PHONY: ci ci-bad $(CI_STEPS) ci-equiv-bad ci-check-floorplan-bad port-registers port-registers-bad ci-port-registers-bad
