# Release 1.2: the output stall counter, as a functional ECO on release
# 1.1's routed engine

ECO := $(BUILD)/eco/stall_count
ECO_DIR := eco/stall_count
ECO_SRC := $(ECO)/src
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(ENGINE_RTL))
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(wildcard $(ECO_DIR)/bench.patch)

# patched copy of the RTL and bench
# patch refuses a hunk that no longer applies exactly, and the copy fails.
$(ECO)/src.stamp: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tests/*.sv) FORCE
	$(call stamp,)
$(ECO_SRC)/applied: $(ECO)/src.stamp
	@echo "patched sources: stall_count"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch \
	    || { echo "$$patch no longer applies"; exit 1; }; \
	done
	@cd $(ECO_SRC) && find rtl tb tests -type f | sort | xargs sha256sum > applied

# synthesis of the patched RTL, with the frozen script and settings
$(ECO_RTL): $(ECO_SRC)/applied ;
$(ECO)/1_synth.stamp: $(ECO_RTL) designs/ntt_engine.json $(ENGINE_SDC) tools/synth.tcl tools/flow.mk FORCE
	$(call stamp,$(VT) $(DONT_USE_CELLS) $(NTT_MODE) $(ECO_RTL))
$(ECO)/1_synth.v: $(ECO)/1_synth.stamp
	@echo "synthesis: ntt_engine with the stall counter"
	@mkdir -p $(ECO)/synth
	$(call synthesize,ntt_engine,$(ECO)/synth,$(ECO_RTL),$(ENGINE_SDC),ntt_lane)
	@cp $(ECO)/synth/synth.v $@

# step 2: the gate edits, from the routed netlist and the new one
# The patch is found by simulation and proved by the equivalence check.
ECO_LIBERTY := $(SLOW_LIBS)
$(ECO)/patch.stamp: $(ECO)/1_synth.v $(ENGINE)/6_final.v $(LANE)/ntt_lane.lef scripts/eco_patch.py FORCE
	$(call stamp,$(ECO_LIBERTY))
$(ECO)/patch/edits.tcl: $(ECO)/patch.stamp
	@echo "patch: stall_count"
	@mkdir -p $(ECO)/patch
	python3 scripts/eco_patch.py --old $(ENGINE)/6_final.v --new $(ECO)/1_synth.v \
	  --liberty $(ECO_LIBERTY) --macro-lef $(MACRO_LEFS) $(LANE)/ntt_lane.lef \
	  --zero scan_en test_mode --skip 'scan_out\[[0-9]+\]' 'u_lane[0-3]/scan_in\[[0-9]+\]' \
	  --prefix stall_count --tcl $@ --report $(ECO)/patch/report.txt

# The layout tool's ECO commands stand in a hook file of their own, so that
# release 1.1's stage scripts and hooks stay as they were.
ECO_HOOKS := tools/eco_hooks.tcl
ECO_ENV = $(ENGINE_CORNER_ENV) RESULTS_DIR=$(ECO) ECO_DIR=$(ECO_DIR) ECO_HOOKS=$(ECO_HOOKS) CLOCK_TREE_BUILT=1
ECO_FLOW := $(ENGINE_SDC) $(ENGINE_FLOW_CORNERS) $(ECO_HOOKS)

$(ECO)/7_1_patch.stamp: $(ENGINE)/6_final.odb $(ECO)/patch/edits.tcl $(ECO_DIR)/2_patch.tcl $(ECO_FLOW) FORCE
	$(call stamp,$(VT))
$(ECO)/7_1_patch.odb: $(ECO)/7_1_patch.stamp
	@echo "gate edits: stall_count"
	@$(ECO_ENV) ECO_EDITS=$(ECO)/patch/edits.tcl STAGE_DB=$(ENGINE)/6_final.odb \
	  $(call layout,$(ECO_DIR)/2_patch.tcl,$(ECO)/7_1_patch.log)

# step 3: new cells placed, the stall flop at out_ready as a port register
ECO_PORT_REGISTERS := u_out_if.stall_q*:out_ready
$(ECO)/7_2_place.stamp: $(ECO)/7_1_patch.odb $(ECO_DIR)/3_place.tcl $(ECO_DIR)/common.tcl $(ECO_FLOW) FORCE
	$(call stamp,$(VT) $(ECO_PORT_REGISTERS))
$(ECO)/7_2_place.odb: $(ECO)/7_2_place.stamp
	@echo "placement of the new cells: stall_count"
	@$(ECO_ENV) ECO_PORT_REGISTERS='$(ECO_PORT_REGISTERS)' STAGE_DB=$(ECO)/7_1_patch.odb \
	  $(call layout,$(ECO_DIR)/3_place.tcl,$(ECO)/7_2_place.log)

# step 4: leaf buffers of the new flops, and the slowest leaf's driver
$(ECO)/7_3_clock.stamp: $(ECO)/7_2_place.odb $(ECO_DIR)/4_clock.tcl $(ECO_DIR)/common.tcl $(ECO_FLOW) FORCE
	$(call stamp,$(VT))
$(ECO)/7_3_clock.odb: $(ECO)/7_3_clock.stamp
	@echo "clock leaves: stall_count"
	@$(ECO_ENV) STAGE_DB=$(ECO)/7_2_place.odb $(call layout,$(ECO_DIR)/4_clock.tcl,$(ECO)/7_3_clock.log)

# step 5: the new flops join the chains, and the chain table is written again
$(ECO)/7_4_scan.stamp: $(ECO)/7_3_clock.odb $(ECO_DIR)/5_scan.tcl $(ECO_DIR)/common.tcl flow/scan_clocks.tcl $(ECO_FLOW) FORCE
	$(call stamp,$(VT))
$(ECO)/7_4_scan.odb: $(ECO)/7_4_scan.stamp
	@echo "scan chains: stall_count"
	@$(ECO_ENV) STAGE_DB=$(ECO)/7_3_clock.odb $(call layout,$(ECO_DIR)/5_scan.tcl,$(ECO)/7_4_scan.log)

# step 6: global routes, timing at every corner, repair, no overflow
$(ECO)/7_5_grt.stamp: $(ECO)/7_4_scan.odb $(ECO_DIR)/6_grt.tcl $(ECO_DIR)/common.tcl $(ECO_FLOW) FORCE
	$(call stamp,$(VT) $(NTT_MODE))
$(ECO)/7_5_grt.odb: $(ECO)/7_5_grt.stamp
	@echo "global route and repair: stall_count"
	@$(ECO_ENV) STAGE_DB=$(ECO)/7_4_scan.odb $(call layout,$(ECO_DIR)/6_grt.tcl,$(ECO)/7_5_grt.log)
	@cat $(ECO)/7_5_grt.wns.txt
	$(call no_route_overflow,$(ECO)/7_5_grt.log)

# step 7: detailed routes, repair on extracted wires
$(ECO)/7_6_route.stamp: $(ECO)/7_5_grt.odb $(ECO_DIR)/7_route.tcl $(ECO_DIR)/common.tcl $(ECO_FLOW) FORCE
	$(call stamp,$(VT) $(NTT_MODE) $(THREADS))
$(ECO)/7_6_route.odb: $(ECO)/7_6_route.stamp
	@echo "detailed route and repair: stall_count"
	@$(ECO_ENV) STAGE_DB=$(ECO)/7_5_grt.odb $(call layout,$(ECO_DIR)/7_route.tcl,$(ECO)/7_6_route.log)
	@cat $(ECO)/7_6_route.wns.txt

# fill, parasitics, netlist and the final database, by the engine's own
# finish step, then the GDS with release 1.1's lane
ECO_FINAL := $(ECO)/6_final.odb $(ECO)/6_final.def $(ECO)/6_final.v
$(ECO)/6_final.stamp: $(ECO)/7_6_route.odb flow/engine_finish.tcl $(ECO_FLOW) FORCE
	$(call stamp,$(VT) $(NTT_MODE))
$(ECO_FINAL) &: $(ECO)/6_final.stamp
	@echo "fill and final database: stall_count"
	@$(ECO_ENV) STAGE_DB=$(ECO)/7_6_route.odb $(call layout,flow/engine_finish.tcl,$(ECO)/6_final.log)
	@cat $(ECO)/6_final.wns.txt

$(ECO)/6_gds.stamp: $(ECO)/6_final.def $(LANE)/6_final.gds flow/gds.py FORCE
	$(call stamp,$(VT))
$(ECO)/6_final.gds: $(ECO)/6_gds.stamp
	@echo "GDS: stall_count"
	klayout -zz -r flow/gds.py -rd design=ntt_engine -rd def_file=$(ECO)/6_final.def -rd gds_file=$@ \
	  -rd lyt_file=$(KIT)/KLayout/asap7.lyt -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LANE)/ntt_lane.lef" \
	  -rd cell_gds="$(KIT_GDS)" -rd block_gds="$(LANE)/6_final.gds" -rd empty_cells='fakeram_.*' \
	  > $(ECO)/6_final.gds.log 2>&1 || { tail -20 $(ECO)/6_final.gds.log; exit 1; }
$(ECO)/%.png: ADDITIONAL_LEFS = $(MACRO_LEFS) $(LANE)/ntt_lane.lef

eco-synth: $(ECO)/1_synth.v
eco-patch: $(ECO)/7_1_patch.odb
eco-place: $(ECO)/7_2_place.odb
eco-clock: $(ECO)/7_3_clock.odb
eco-scan: $(ECO)/7_4_scan.odb
eco-grt: $(ECO)/7_5_grt.odb
eco-route: $(ECO)/7_6_route.odb
eco-final: $(ECO_FINAL) $(ECO)/6_final.gds $(ECO)/6_final.png $(ECO)/eco_cells.png $(ECO)/eco_cells.txt

.PHONY: eco-synth eco-patch eco-clock eco-place

# scratch run of a script on the start database, while working
eco-try:
	@mkdir -p $(TRY_DIR)
	@$(ENGINE_CORNER_ENV) RESULTS_DIR=$(TRY_DIR) CLOCK_TREE_BUILT=1 STAGE_DB=$(TRY_DB) $(call layout,$(TRY_SCRIPT),$(TRY_DIR)/try.log)

# every cell that the ECO added, removed or resized, with its origin
$(ECO)/eco_cells.txt: $(ECO)/6_final.def $(ENGINE)/6_final.def $(ECO)/patch/edits.tcl scripts/eco_cells.py scripts/eco_picture.py
	python3 scripts/eco_cells.py --start $(ENGINE)/6_final.def --final $(ECO)/6_final.def --prefix stall_count \
	  --registers $(ECO)/patch/report.txt --out $@

# picture of the cells that the ECO added and removed
$(ECO)/eco_cells.png: $(ECO)/6_final.def $(ENGINE)/6_final.def scripts/eco_picture.py scripts/layout_picture.py
	python3 scripts/eco_picture.py --start $(ENGINE)/6_final.def --final $(ECO)/6_final.def --png $@ \
	  --lef $(MACRO_LEFS) $(LANE)/ntt_lane.lef

include eco/stall_count/verify.mk
include eco/stall_count/checks.mk
