# Engine clock tree, routing, final database, GDS and bump map
#
#   make engine-cts engine-grt engine-route engine-final engine-bumps engine-bump-handoff engine-bump-sweep

# timed at the slow, fast and typical corners, each with the lane's own view
ENGINE_CORNER_ENV = $(ENGINE_ENV) \
  SLOW_LIB_FILES="$(SLOW_LIBS) $(MACRO_SLOW_LIBS) $(LANE)/ntt_lane.slow.lib" \
  FAST_LIB_FILES="$(FAST_LIBS) $(MACRO_SLOW_LIBS) $(LANE)/ntt_lane.fast.lib" \
  TYPICAL_LIB_FILES="$(TYPICAL_LIBS) $(MACRO_SLOW_LIBS) $(LANE)/ntt_lane.typical.lib" \
  LANE_CLOCK_REPORT=$(LANE)/6_final.clock.txt
ENGINE_FLOW_CORNERS := $(FLOW_CORNERS) flow/engine_clock.tcl $(LANE_VIEWS) $(LANE)/6_final.clock.txt

$(ENGINE)/4_1_cts.stamp: $(ENGINE)/3_2_place.odb $(ENGINE_SDC) flow/engine_cts.tcl $(ENGINE_FLOW_CORNERS) FORCE
	$(call stamp,$(VT) $(NTT_MODE))
$(ENGINE)/4_1_cts.odb: $(ENGINE)/4_1_cts.stamp
	@echo "clock tree and repair: ntt_engine"
	@$(ENGINE_CORNER_ENV) STAGE_DB=$(ENGINE)/3_2_place.odb $(call layout,flow/engine_cts.tcl,$(ENGINE)/4_1_cts.log)
	@cat $(ENGINE)/4_1_cts.wns.txt

$(ENGINE)/5_1_grt.stamp: $(ENGINE)/4_1_cts.odb $(ENGINE_SDC) flow/engine_global_route.tcl $(ENGINE_FLOW_CORNERS) FORCE
	$(call stamp,$(VT) $(NTT_MODE))
$(ENGINE)/5_1_grt.odb: $(ENGINE)/5_1_grt.stamp
	@echo "global route and repair: ntt_engine"
	@$(ENGINE_CORNER_ENV) CLOCK_TREE_BUILT=1 STAGE_DB=$(ENGINE)/4_1_cts.odb $(call layout,flow/engine_global_route.tcl,$(ENGINE)/5_1_grt.log)
	@cat $(ENGINE)/5_1_grt.wns.txt
	$(call no_route_overflow,$(ENGINE)/5_1_grt.log)

$(ENGINE)/5_2_route.stamp: $(ENGINE)/5_1_grt.odb $(ENGINE_SDC) flow/engine_detail_route.tcl $(ENGINE_FLOW_CORNERS) FORCE
	$(call stamp,$(VT) $(NTT_MODE) $(THREADS))
$(ENGINE)/5_2_route.odb: $(ENGINE)/5_2_route.stamp
	@echo "detailed route and antennas: ntt_engine"
	@$(ENGINE_CORNER_ENV) CLOCK_TREE_BUILT=1 STAGE_DB=$(ENGINE)/5_1_grt.odb $(call layout,flow/engine_detail_route.tcl,$(ENGINE)/5_2_route.log)
	@cat $(ENGINE)/5_2_route.wns.txt

ENGINE_FINAL := $(ENGINE)/6_final.odb $(ENGINE)/6_final.def $(ENGINE)/6_final.v
$(ENGINE)/6_final.stamp: $(ENGINE)/5_2_route.odb $(ENGINE_SDC) flow/engine_finish.tcl $(ENGINE_FLOW_CORNERS) FORCE
	$(call stamp,$(VT) $(NTT_MODE))
$(ENGINE_FINAL) &: $(ENGINE)/6_final.stamp
	@echo "fill and final database: ntt_engine"
	@$(ENGINE_CORNER_ENV) CLOCK_TREE_BUILT=1 STAGE_DB=$(ENGINE)/5_2_route.odb $(call layout,flow/engine_finish.tcl,$(ENGINE)/6_final.log)
	@cat $(ENGINE)/6_final.wns.txt

# GDS: the final DEF with the cells' layouts and the routed lane's GDS
$(ENGINE)/6_gds.stamp: $(ENGINE)/6_final.def $(LANE)/6_final.gds flow/gds.py FORCE
	$(call stamp,$(VT))
$(ENGINE)/6_final.gds: $(ENGINE)/6_gds.stamp
	@echo "GDS: ntt_engine"
	klayout -zz -r flow/gds.py -rd design=ntt_engine -rd def_file=$(ENGINE)/6_final.def -rd gds_file=$@ \
	  -rd lyt_file=$(KIT)/KLayout/asap7.lyt -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LANE)/ntt_lane.lef" \
	  -rd cell_gds="$(KIT_GDS)" -rd block_gds="$(LANE)/6_final.gds" -rd empty_cells='fakeram_.*' \
	  > $(ENGINE)/6_final.gds.log 2>&1 || { tail -20 $(ENGINE)/6_final.gds.log; exit 1; }

# Bump map and IR sources. BUMP_OFFSET is the VDD bump's place in um from
# the south-west corner. The committed map is the worst of the 16 offsets
# that make ir analyses, for the top's VDD (run own-checks-1).
BUMP_OFFSET ?= 75 25
ENGINE_BUMPS := $(ENGINE)/ntt_engine.bumps.csv $(ENGINE)/ntt_engine.bumps.toml
$(ENGINE)/bumps.stamp: $(ENGINE)/6_final.def scripts/bump_map.py FORCE
	$(call stamp,$(BUMP_OFFSET))
$(ENGINE_BUMPS) &: $(ENGINE)/bumps.stamp
	@echo "bump map: ntt_engine"
	python3 scripts/bump_map.py --def $(ENGINE)/6_final.def --offset $(BUMP_OFFSET) \
	  --csv $(ENGINE)/ntt_engine.bumps.csv --toml $(ENGINE)/ntt_engine.bumps.toml

# The same for every offset of the checkerboard's 100 um period, at 25 um
# steps in both axes. A 50 um shift swaps the nets, so the 16 files cover
# every phase of both.
BUMP_STEPS := 0 25 50 75
engine-bump-sweep: $(ENGINE)/6_final.def scripts/bump_map.py
	@mkdir -p $(ENGINE)/bumps
	@for x in $(BUMP_STEPS); do for y in $(BUMP_STEPS); do \
	  python3 scripts/bump_map.py --def $(ENGINE)/6_final.def --offset $$x $$y \
	    --csv $(ENGINE)/bumps/bumps_$${x}_$${y}.csv --toml $(ENGINE)/bumps/bumps_$${x}_$${y}.toml || exit 1; \
	done; done

# The hand-off view of the committed map: every site with the M8 and M9 straps
# that it lands on, the rule for any other phase, and a picture.
ENGINE_BUMP_HANDOFF := $(ENGINE)/ntt_engine.bump_map.csv $(ENGINE)/ntt_engine.bump_map.png
$(ENGINE)/bump_handoff.stamp: $(ENGINE)/6_final.def scripts/bump_map.py scripts/layout_picture.py FORCE
	$(call stamp,$(BUMP_OFFSET))
$(ENGINE_BUMP_HANDOFF) &: $(ENGINE)/bump_handoff.stamp
	@echo "bump hand-off: ntt_engine"
	python3 scripts/bump_map.py --def $(ENGINE)/6_final.def --offset $(BUMP_OFFSET) --handoff-layers M8 M9 \
	  --handoff $(ENGINE)/ntt_engine.bump_map.csv --picture $(ENGINE)/ntt_engine.bump_map.png

engine-cts: $(ENGINE)/4_1_cts.odb $(ENGINE)/4_1_cts.png
engine-grt: $(ENGINE)/5_1_grt.odb
engine-route: $(ENGINE)/5_2_route.odb
engine-final: $(ENGINE_FINAL) $(ENGINE)/6_final.gds $(ENGINE)/6_final.png
engine-bumps: $(ENGINE_BUMPS)
engine-bump-handoff: $(ENGINE_BUMP_HANDOFF)

.PHONY: engine-cts engine-grt engine-route engine-final engine-bumps engine-bump-handoff engine-bump-sweep
