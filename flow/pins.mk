# Pins of both abstracts against the committed pin lists

PIN_LISTS := tests/cases
PIN_ORDER := $(BUILD)/pin-order
PIN_ORDER_LANE_LEF ?= $(HANDOFF)/ntt_lane/ntt_lane.lef
PIN_ORDER_ENGINE_LEF ?= $(HANDOFF)/ntt_engine/ntt_engine.lef
PIN_ORDER_LANE_LIST ?= $(PIN_LISTS)/ntt_lane.pins
PIN_ORDER_ENGINE_LIST ?= $(PIN_LISTS)/ntt_engine.pins
PIN_ORDER_CHECK = python3 scripts/check_pin_order.py

# The lists are written once from the abstracts of the release that the
# chip top was placed on, and kept as they are from then on.
PIN_LIST_RELEASE ?= 1.2
PIN_LIST_LANE_LEF ?=
PIN_LIST_ENGINE_LEF ?=

pin-list:
	@test -n "$(PIN_LIST_LANE_LEF)" -a -n "$(PIN_LIST_ENGINE_LEF)" \
	  || { echo "pin-list: give PIN_LIST_LANE_LEF and PIN_LIST_ENGINE_LEF, the abstracts of release $(PIN_LIST_RELEASE)"; exit 1; }
	python3 scripts/pin_list.py --macro ntt_lane --release $(PIN_LIST_RELEASE) --lef $(PIN_LIST_LANE_LEF) \
	  --output $(PIN_LISTS)/ntt_lane.pins
	python3 scripts/pin_list.py --macro ntt_engine --release $(PIN_LIST_RELEASE) --lef $(PIN_LIST_ENGINE_LEF) \
	  --output $(PIN_LISTS)/ntt_engine.pins

pin-order:
	@mkdir -p $(PIN_ORDER)
	@failed=; \
	$(PIN_ORDER_CHECK) --macro ntt_lane --list $(PIN_ORDER_LANE_LIST) --lef $(PIN_ORDER_LANE_LEF) \
	  > $(PIN_ORDER)/ntt_lane.log || failed=1; cat $(PIN_ORDER)/ntt_lane.log; \
	$(PIN_ORDER_CHECK) --macro ntt_engine --list $(PIN_ORDER_ENGINE_LIST) --lef $(PIN_ORDER_ENGINE_LEF) \
	  > $(PIN_ORDER)/ntt_engine.log || failed=1; cat $(PIN_ORDER)/ntt_engine.log; \
	if [ -n "$$failed" ]; then echo "pin-order: FAIL"; exit 1; fi; \
	echo "pin-order: both abstracts keep the listed pins, order and shapes"

# A copy of the engine's abstract with in_ready and in_valid swapped and
# the clk shape moved 1 um north must fail on the swap and on clk.
PIN_ORDER_BAD_LEF ?= $(PIN_ORDER_ENGINE_LEF)

pin-order-bad:
	@test -f $(PIN_ORDER_BAD_LEF) || { echo "pin-order-bad: no $(PIN_ORDER_BAD_LEF)"; exit 1; }
	@mkdir -p $(PIN_ORDER)/bad
	@awk -f tests/cases/pin_order_bad.awk $(PIN_ORDER_BAD_LEF) > $(PIN_ORDER)/bad/swapped.lef \
	  || { echo "pin-order-bad: the swap did not apply"; exit 1; }
	@awk -f tests/cases/pin_shape_bad.awk $(PIN_ORDER)/bad/swapped.lef > $(PIN_ORDER)/bad/ntt_engine.lef \
	  || { echo "pin-order-bad: the clk shape did not move"; exit 1; }
	@if $(PIN_ORDER_CHECK) --macro ntt_engine --list $(PIN_ORDER_ENGINE_LIST) --lef $(PIN_ORDER)/bad/ntt_engine.lef \
	    > $(PIN_ORDER)/bad/check.log; then \
	  cat $(PIN_ORDER)/bad/check.log; echo "pin-order-bad: the doctored abstract passed"; exit 1; fi
	@cat $(PIN_ORDER)/bad/check.log
	@grep -q '^fault: pin [0-9]* of .* is in_valid .* has in_ready ' $(PIN_ORDER)/bad/check.log \
	  && grep -q '^fault: pin [0-9]* of .* is in_ready .* has in_valid ' $(PIN_ORDER)/bad/check.log \
	  || { echo "pin-order-bad: the check did not name both swapped pins"; exit 1; }
	@grep -q '^fault: pin clk of .* has shapes M4 RECT ' $(PIN_ORDER)/bad/check.log \
	  || { echo "pin-order-bad: the check did not name the moved clk shape"; exit 1; }
	@echo "pin-order-bad: the swapped pins and the moved clk shape were refused, as they must be"

.PHONY: pin-list pin-order pin-order-bad
