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

CI_STEPS := ci-function-engine ci-function-lane ci-xcheck ci-flow-lane ci-flow-engine ci-equiv ci-early-lane \
  ci-early-engine ci-floorplan ci-port-registers

ci:
	@mkdir -p $(CI)
	@rm -f $(CI)/steps.txt
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  if $(CI_MAKE) $$step; then result=pass; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-20s %-5s %6d s\n' $$step $$result $$(($$(date +%s) - start)) >> $(CI)/steps.txt; \
	done; \
	echo "== summary"; \
	cat $(CI)/steps.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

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

# no control output unknown after reset, in four states
ci-xcheck:
	@$(CI_MAKE) xcheck BUILD=$(CI_BUILD)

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

.PHONY: ci $(CI_STEPS) ci-equiv-bad ci-check-floorplan-bad port-registers port-registers-bad ci-port-registers-bad
