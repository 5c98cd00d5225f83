# Release 1.1's own checks, run on the engine with the stall counter

ECO_CHECK_DIR := $(ECO)/checks
ECO_HANDOFF := $(ECO)/handoff
ECO_BENCH := $(ECO_SRC)/tb/ntt_ref_pkg.sv $(ECO_SRC)/tb/ntt_engine_tb.sv
ECO_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# The lanes are release 1.1's, so every check reads build/lane and the
# lane's hand-off views as they are. Only the engine, its sources and the
# output folders move.
ECO_SOURCES ?= $(ECO_SRC)/applied

# sources and bench
eco-check-xcheck: $(ECO_SOURCES)
	@$(ECO_MAKE) xcheck XCHECK=$(ECO_CHECK_DIR)/xcheck XCHECK_RTL="$(ECO_RTL)" \
	  XCHECK_BENCH=$(ECO_SRC)/tb/ntt_engine_xcheck_tb.sv

eco-check-latency: $(ECO_SOURCES)
	@$(ECO_MAKE) latency LATENCY=$(ECO_CHECK_DIR)/latency \
	  LATENCY_RTL="$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(LANE_RTL))" LATENCY_BENCH=$(ECO_SRC)/tests/lane_latency_tb.sv

# final netlist
eco-check-vt-share:
	@$(ECO_MAKE) vt-share VT_SHARE_ENGINE=$(ECO)

eco-check-scan-shift: $(ECO_SOURCES)
	@$(ECO_MAKE) scan-shift NETSIM=$(ECO_CHECK_DIR)/netsim NETSIM_ENGINE=$(ECO) \
	  NETSIM_SCAN_BENCH=$(ECO_SRC)/tests/scan_shift_tb.sv

eco-check-bist-netlist: $(ECO_SOURCES)
	@$(ECO_MAKE) bist-netlist NETSIM=$(ECO_CHECK_DIR)/netsim NETSIM_ENGINE=$(ECO) NETSIM_BENCH="$(ECO_BENCH)"

eco-check-scan-shift-sdf: $(ECO_SOURCES)
	@$(ECO_MAKE) scan-shift-sdf SDFSIM=$(ECO_CHECK_DIR)/sdfsim SDFSIM_ENGINE=$(ECO) \
	  NETSIM_SCAN_BENCH=$(ECO_SRC)/tests/scan_shift_tb.sv

eco-check-bist-sdf: $(ECO_SOURCES)
	@$(ECO_MAKE) bist-sdf SDFSIM=$(ECO_CHECK_DIR)/sdfsim SDFSIM_ENGINE=$(ECO) \
	  SDFSIM_BIST_BENCH=$(ECO_SRC)/tests/bist_tap_tb.sv NETSIM_BENCH="$(ECO_BENCH)"

# timing and layout
eco-check-flat-timing:
	@$(ECO_MAKE) flat-timing FLAT=$(ECO_CHECK_DIR)/flat FLAT_ENGINE=$(ECO)

eco-check-clock-slew:
	@$(ECO_MAKE) clock-slew LAYOUT_CHECKS=$(ECO_CHECK_DIR)/layout-checks CLOCK_SLEW_ENGINE=$(ECO)

eco-check-port-registers:
	@$(ECO_MAKE) port-registers PORT_REGISTERS_DEF=$(ECO)/6_final.def PORT_REGISTERS_RUN=$(ECO_CHECK_DIR)/port_registers

eco-check-outline:
	@$(ECO_MAKE) outline LAYOUT_CHECKS=$(ECO_CHECK_DIR)/layout-checks OUTLINE_DEFS="$(LANE)/6_final.def $(ECO)/6_final.def" \
	  OUTLINE_ABSTRACTS="$(HANDOFF)/ntt_lane/ntt_lane.lef $(ECO_HANDOFF)/ntt_engine/ntt_engine.lef"

# power and IR
# The bump sweep is taken from the ECO's own DEF, although its grid is
# release 1.1's, so that the IR sources sit on the straps as routed.
ECO_BUMPS := $(ECO_CHECK_DIR)/bumps
ECO_POWER = POWER=$(ECO_CHECK_DIR)/power POWER_ENGINE=$(ECO) POWER_BUMPS=$(ECO_BUMPS) POWER_RTL="$(ECO_RTL)" \
  POWER_BENCH="$(ECO_BENCH)" POWER_DUMP=$(ECO_SRC)/tests/power_dump.sv

eco-bump-sweep:
	@test -f $(ECO)/6_final.def || { echo "eco-bump-sweep: no $(ECO)/6_final.def"; exit 1; }
	@mkdir -p $(ECO_BUMPS)
	@for x in $(BUMP_STEPS); do for y in $(BUMP_STEPS); do \
	  python3 scripts/bump_map.py --def $(ECO)/6_final.def --offset $$x $$y \
	    --csv $(ECO_BUMPS)/bumps_$${x}_$${y}.csv --toml $(ECO_BUMPS)/bumps_$${x}_$${y}.toml || exit 1; \
	done; done

eco-check-power: $(ECO_SOURCES)
	@$(ECO_MAKE) power $(ECO_POWER)

eco-check-ir: $(ECO_SOURCES) eco-bump-sweep
	@$(ECO_MAKE) ir $(ECO_POWER)

# hand-off of the engine alone, on release 1.1's lane views
eco-handoff:
	@test -f $(ECO)/6_final.def || { echo "eco-handoff: no $(ECO)/6_final.def"; exit 1; }
	@mkdir -p $(ECO_HANDOFF)/ntt_engine
	python3 scripts/bump_map.py --def $(ECO)/6_final.def --offset $(BUMP_OFFSET) \
	  --csv $(ECO_HANDOFF)/ntt_engine/ntt_engine.bumps.csv --toml $(ECO_HANDOFF)/ntt_engine/ntt_engine.bumps.toml
	python3 scripts/bump_map.py --def $(ECO)/6_final.def --offset $(BUMP_OFFSET) --handoff-layers M8 M9 \
	  --handoff $(ECO_HANDOFF)/ntt_engine/ntt_engine.bump_map.csv --picture $(ECO_HANDOFF)/ntt_engine/ntt_engine.bump_map.png
	@mkdir -p $(ECO_HANDOFF)/ntt_lane/check
	@$(ECO_MAKE) handoff HANDOFF=$(ECO_HANDOFF) HANDOFF_ENGINE=$(ECO) HANDOFF_LEVELS=ntt_engine \
	  HANDOFF_LANE_DIR=$(HANDOFF)/ntt_lane

eco-check-handoff: eco-handoff

# The abstract must keep release 1.1's pins, in its order, since the chip
# top was placed on that abstract.
ECO_PIN_ORDER = python3 scripts/check_pin_order.py --macro ntt_engine --reference $(HANDOFF)/ntt_engine/ntt_engine.lef

eco-pin-order:
	@$(ECO_PIN_ORDER) --lef $(ECO_HANDOFF)/ntt_engine/ntt_engine.lef

eco-check-pin-order: eco-pin-order

# The ECO's abstract with in_ready and in_valid swapped must fail on both.
eco-pin-order-bad:
	@test -f $(ECO_HANDOFF)/ntt_engine/ntt_engine.lef || { echo "eco-pin-order-bad: no $(ECO_HANDOFF)/ntt_engine/ntt_engine.lef"; exit 1; }
	@mkdir -p $(ECO_CHECK_DIR)/pin_order_bad
	@awk -f tests/cases/pin_order_bad.awk $(ECO_HANDOFF)/ntt_engine/ntt_engine.lef > $(ECO_CHECK_DIR)/pin_order_bad/ntt_engine.lef \
	  || { echo "eco-pin-order-bad: the swap did not apply"; exit 1; }
	@if $(ECO_PIN_ORDER) --lef $(ECO_CHECK_DIR)/pin_order_bad/ntt_engine.lef > $(ECO_CHECK_DIR)/pin_order_bad/check.log; then \
	  cat $(ECO_CHECK_DIR)/pin_order_bad/check.log; echo "eco-pin-order-bad: swapped pins passed"; exit 1; fi
	@cat $(ECO_CHECK_DIR)/pin_order_bad/check.log
	@grep -q '^fault: pin [0-9]* of .* is in_valid .* has in_ready ' $(ECO_CHECK_DIR)/pin_order_bad/check.log \
	  && grep -q '^fault: pin [0-9]* of .* is in_ready .* has in_valid ' $(ECO_CHECK_DIR)/pin_order_bad/check.log \
	  || { echo "eco-pin-order-bad: the check did not name both swapped pins"; exit 1; }
	@echo "eco-pin-order-bad: the swapped in_ready and in_valid were refused, as they must be"

# The engine's scan shift on a copy of the bench that leaves rst_n out of
# the resets after the shift, so that STALLS keeps what the shift left. The
# run must fail on the STALLS read.
ECO_SCAN_STALLS_BAD := $(ECO_CHECK_DIR)/scan_stalls_bad

eco-scan-stalls-bad: $(ECO_SOURCES)
	@rm -rf $(ECO_SCAN_STALLS_BAD)
	@mkdir -p $(ECO_SCAN_STALLS_BAD)
	@sed "/^ *rst_n = 1'b0;\$$/d" $(ECO_SRC)/tests/scan_shift_tb.sv > $(ECO_SCAN_STALLS_BAD)/scan_shift_tb.sv
	@test "$$(diff $(ECO_SRC)/tests/scan_shift_tb.sv $(ECO_SCAN_STALLS_BAD)/scan_shift_tb.sv | grep -c '^<')" = 1 \
	  || { echo "eco-scan-stalls-bad: the edit did not apply"; exit 1; }
	@diff $(ECO_SRC)/tests/scan_shift_tb.sv $(ECO_SCAN_STALLS_BAD)/scan_shift_tb.sv | sed -n 's/^< */eco-scan-stalls-bad: left out: /p'
	@if $(ECO_MAKE) scan-shift-engine NETSIM=$(ECO_SCAN_STALLS_BAD) NETSIM_ENGINE=$(ECO) \
	    NETSIM_SCAN_BENCH=$(ECO_SCAN_STALLS_BAD)/scan_shift_tb.sv > $(ECO_SCAN_STALLS_BAD)/make.log 2>&1; then \
	  cat $(ECO_SCAN_STALLS_BAD)/make.log; echo "eco-scan-stalls-bad: STALLS passed without rst_n after the shift"; exit 1; fi
	@grep -E '^SCAN|^scan-shift' $(ECO_SCAN_STALLS_BAD)/make.log
	@grep -q '^SCAN FAIL STALLS reads ' $(ECO_SCAN_STALLS_BAD)/make.log \
	  || { echo "eco-scan-stalls-bad: the run failed, but not on the STALLS read"; exit 1; }
	@echo "eco-scan-stalls-bad: STALLS left by the shift without rst_n was refused, as it must be"

.PHONY: eco-scan-stalls-bad

# Each check in a make of its own, its result kept in a file, as make
# signoff runs release 1.1's. The sources are brought up to date once,
# here, because checks side by side would each patch them again.
ECO_CHECKS := handoff pin-order xcheck latency vt-share scan-shift bist-netlist flat-timing power ir port-registers \
  clock-slew outline scan-shift-sdf bist-sdf
ECO_CHECK_RESULTS := $(ECO_CHECKS:%=$(ECO_CHECK_DIR)/%.result)

$(ECO_CHECK_DIR)/%.result: $(ECO_SOURCES) FORCE
	@mkdir -p $(@D)
	@if $(ECO_MAKE) eco-check-$* ECO_SOURCES= > $(ECO_CHECK_DIR)/$*.log 2>&1; \
	  then echo pass > $@; else echo FAIL > $@; fi
	@echo "== eco $*: $$(cat $@), log in $(ECO_CHECK_DIR)/$*.log"

# the same order as release 1.1's results, for the same reasons
$(ECO_CHECK_DIR)/outline.result $(ECO_CHECK_DIR)/pin-order.result: $(ECO_CHECK_DIR)/handoff.result
$(ECO_CHECK_DIR)/power.result: $(ECO_CHECK_DIR)/vt-share.result
$(ECO_CHECK_DIR)/ir.result: $(ECO_CHECK_DIR)/power.result
$(ECO_CHECK_DIR)/bist-netlist.result: $(ECO_CHECK_DIR)/scan-shift.result
$(ECO_CHECK_DIR)/scan-shift-sdf.result: $(ECO_CHECK_DIR)/bist-netlist.result
$(ECO_CHECK_DIR)/bist-sdf.result: $(ECO_CHECK_DIR)/scan-shift-sdf.result

eco-checks:
	@rm -f $(ECO_CHECK_RESULTS)
	@$(ECO_MAKE) -j $(CHECK_JOBS) $(ECO_CHECK_RESULTS); \
	failed=; \
	for check in $(ECO_CHECKS); do grep -qx pass $(ECO_CHECK_DIR)/$$check.result 2>/dev/null || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi; \
	echo "eco-checks: every check passed on $(ECO)"

.PHONY: $(ECO_CHECKS:%=eco-check-%) eco-bump-sweep eco-handoff eco-pin-order eco-pin-order-bad eco-checks
