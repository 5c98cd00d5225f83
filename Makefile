# Pewter-NTT engine: synthesis and layout of ntt_lane, then ntt_engine
#
#   make lane-synth lane-floorplan lane-grid lane-scan lane-gplace lane-place
#   make lane-cts lane-grt lane-route lane-final lane-views
#   make engine-synth engine-floorplan engine-grid engine-scan engine-gplace engine-place
#   make engine-cts engine-grt engine-route engine-final engine-bumps engine-bump-sweep
#   make ci-flow            the lane through global placement
#
# Each stage leaves NAME.odb and NAME.def in build/lane or build/engine, and
# is redone only when the content of its inputs changes.

THREADS ?= 8
BUILD := build

# every result, from committed files
all: lane-final lane-views engine-final engine-bumps engine-bump-handoff handoff

include tools/flow.mk

# ASAP7 kit, slow corner for synthesis and placement
FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM
VT ?= L R
VT_NAME_L := LVT
VT_NAME_R := RVT
VT_NAME_SL := SLVT

corner_libs = $(foreach vt,$(VT),\
  $(KIT_LIB)/asap7sc7p5t_AO_$(VT_NAME_$(vt))_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(VT_NAME_$(vt))_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(VT_NAME_$(vt))_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(VT_NAME_$(vt))_$(1)_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(VT_NAME_$(vt))_$(1)_nldm_211120.lib.gz)

SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)
TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(KIT)/lef/fakeram_256x128.lef
MACRO_SLOW_LIBS := $(KIT_LIB)/fakeram_256x128.lib

# cells with no scan twin, and the platform's small drives that crowd the tracks
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*

export TECH_LEF
export PLATFORM_DIR := $(KIT)
export SC_LEF := $(CELL_LEFS)
export ADDITIONAL_LEFS := $(MACRO_LEFS)
export LIB_FILES := $(SLOW_LIBS) $(MACRO_SLOW_LIBS)
export DONT_USE_CELLS

# sources and constraints, from each level's design description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
LANE_RTL := $(call design_files,ntt_lane)
ENGINE_RTL := $(call design_files,ntt_engine)
LANE_SDC := constraints/ntt_lane.sdc
ENGINE_SDC := constraints/ntt_engine.sdc
SDC_HELPERS := /opt/signoff

# the layout is timed in the functional mode
export NTT_MODE ?= func

LANE := $(BUILD)/lane
ENGINE := $(BUILD)/engine

# A stamp holds the digest of its inputs and is rewritten only when that
# changes, so a fresh checkout with new file dates redoes nothing.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | sed 's/ .*//'; echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

FLOW_COMMON := flow/load.tcl flow/save.tcl flow/checks.tcl $(LAYOUT_HOOKS)

# lane synthesis
$(LANE)/1_synth.stamp: designs/ntt_lane.json $(LANE_RTL) $(LANE_SDC) tools/synth.tcl tools/flow.mk FORCE
	$(call stamp,$(VT) $(DONT_USE_CELLS) $(NTT_MODE))
$(LANE)/1_synth.v: $(LANE)/1_synth.stamp
	@echo "synthesis: ntt_lane"
	@mkdir -p $(LANE)/synth
	$(call synthesize,ntt_lane,$(LANE)/synth,$(LANE_RTL),$(LANE_SDC),)
	@cp $(LANE)/synth/synth.v $@

# lane layout stages: stamp inputs, then the stage
LANE_ENV = DESIGN_NAME=ntt_lane RESULTS_DIR=$(LANE) SDC_FILE=$(LANE_SDC)

$(LANE)/2_1_floorplan.stamp: $(LANE)/1_synth.v $(LANE_SDC) flow/lane_floorplan.tcl flow/lane_pins.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(VT) $(NTT_MODE))
$(LANE)/2_1_floorplan.odb: $(LANE)/2_1_floorplan.stamp
	@echo "floorplan: ntt_lane"
	@$(LANE_ENV) STAGE_NETLIST=$(LANE)/1_synth.v $(call layout,flow/lane_floorplan.tcl,$(LANE)/2_1_floorplan.log)

$(LANE)/2_2_grid.stamp: $(LANE)/2_1_floorplan.odb $(LANE_SDC) flow/lane_grid.tcl $(FLOW_COMMON) FORCE
	$(call stamp,)
$(LANE)/2_2_grid.odb: $(LANE)/2_2_grid.stamp
	@echo "power grid: ntt_lane"
	@$(LANE_ENV) STAGE_DB=$(LANE)/2_1_floorplan.odb $(call layout,flow/lane_grid.tcl,$(LANE)/2_2_grid.log)

$(LANE)/2_3_scan.stamp: $(LANE)/2_2_grid.odb $(LANE_SDC) flow/scan_swap.tcl flow/spare_cells.tcl flow/scan_clocks.tcl $(FLOW_COMMON) FORCE
	$(call stamp,)
$(LANE)/2_3_scan.odb: $(LANE)/2_3_scan.stamp
	@echo "scan swap: ntt_lane"
	@$(LANE_ENV) STAGE_DB=$(LANE)/2_2_grid.odb $(call layout,flow/scan_swap.tcl,$(LANE)/2_3_scan.log)

$(LANE)/3_1_gplace.stamp: $(LANE)/2_3_scan.odb $(LANE_SDC) flow/global_place.tcl flow/scan_stitch.tcl flow/scan_clocks.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(NTT_MODE))
$(LANE)/3_1_gplace.odb: $(LANE)/3_1_gplace.stamp
	@echo "global placement and scan stitch: ntt_lane"
	@$(LANE_ENV) STAGE_DB=$(LANE)/2_3_scan.odb $(call layout,flow/global_place.tcl,$(LANE)/3_1_gplace.log)

$(LANE)/3_2_place.stamp: $(LANE)/3_1_gplace.odb $(LANE_SDC) flow/place.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(NTT_MODE))
$(LANE)/3_2_place.odb: $(LANE)/3_2_place.stamp
	@echo "repair and detailed placement: ntt_lane"
	@$(LANE_ENV) STAGE_DB=$(LANE)/3_1_gplace.odb $(call layout,flow/place.tcl,$(LANE)/3_2_place.log)
	@cat $(LANE)/3_2_place.wns.txt

# lane clock tree and routing, timed at the slow, fast and typical corners
LANE_CORNER_ENV = $(LANE_ENV) SLOW_LIB_FILES="$(SLOW_LIBS) $(MACRO_SLOW_LIBS)" \
  FAST_LIB_FILES="$(FAST_LIBS) $(MACRO_SLOW_LIBS)" TYPICAL_LIB_FILES="$(TYPICAL_LIBS) $(MACRO_SLOW_LIBS)"
FLOW_CORNERS := $(LAYOUT_HOOKS) flow/load_corners.tcl flow/save.tcl flow/checks.tcl flow/reports.tcl flow/clock_report.tcl

$(LANE)/4_1_cts.stamp: $(LANE)/3_2_place.odb $(LANE_SDC) flow/cts.tcl $(FLOW_CORNERS) FORCE
	$(call stamp,$(VT) $(NTT_MODE))
$(LANE)/4_1_cts.odb: $(LANE)/4_1_cts.stamp
	@echo "clock tree and repair: ntt_lane"
	@$(LANE_CORNER_ENV) STAGE_DB=$(LANE)/3_2_place.odb $(call layout,flow/cts.tcl,$(LANE)/4_1_cts.log)
	@cat $(LANE)/4_1_cts.wns.txt

$(LANE)/5_1_grt.stamp: $(LANE)/4_1_cts.odb $(LANE_SDC) flow/global_route.tcl $(FLOW_CORNERS) FORCE
	$(call stamp,$(VT) $(NTT_MODE))
$(LANE)/5_1_grt.odb: $(LANE)/5_1_grt.stamp
	@echo "global route and repair: ntt_lane"
	@$(LANE_CORNER_ENV) CLOCK_TREE_BUILT=1 STAGE_DB=$(LANE)/4_1_cts.odb $(call layout,flow/global_route.tcl,$(LANE)/5_1_grt.log)
	@cat $(LANE)/5_1_grt.wns.txt
	$(call no_route_overflow,$(LANE)/5_1_grt.log)

$(LANE)/5_2_route.stamp: $(LANE)/5_1_grt.odb $(LANE_SDC) flow/detail_route.tcl $(FLOW_CORNERS) FORCE
	$(call stamp,$(VT) $(NTT_MODE) $(THREADS))
$(LANE)/5_2_route.odb: $(LANE)/5_2_route.stamp
	@echo "detailed route and antennas: ntt_lane"
	@$(LANE_CORNER_ENV) CLOCK_TREE_BUILT=1 STAGE_DB=$(LANE)/5_1_grt.odb $(call layout,flow/detail_route.tcl,$(LANE)/5_2_route.log)
	@cat $(LANE)/5_2_route.wns.txt

LANE_FINAL := $(LANE)/6_final.odb $(LANE)/6_final.def $(LANE)/6_final.v
$(LANE)/6_final.stamp: $(LANE)/5_2_route.odb $(LANE_SDC) flow/finish.tcl $(FLOW_CORNERS) FORCE
	$(call stamp,$(VT) $(NTT_MODE))
$(LANE_FINAL) &: $(LANE)/6_final.stamp
	@echo "fill and final database: ntt_lane"
	@$(LANE_CORNER_ENV) CLOCK_TREE_BUILT=1 STAGE_DB=$(LANE)/5_2_route.odb $(call layout,flow/finish.tcl,$(LANE)/6_final.log)
	@cat $(LANE)/6_final.wns.txt

# GDS: the final DEF with the cells' layouts, merged by KLayout
KIT_GDS := $(foreach vt,$(VT),$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(LANE)/6_gds.stamp: $(LANE)/6_final.def flow/gds.py FORCE
	$(call stamp,$(VT))
$(LANE)/6_final.gds: $(LANE)/6_gds.stamp
	@echo "GDS: ntt_lane"
	klayout -zz -r flow/gds.py -rd design=ntt_lane -rd def_file=$(LANE)/6_final.def -rd gds_file=$@ \
	  -rd lyt_file=$(KIT)/KLayout/asap7.lyt -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd cell_gds="$(KIT_GDS)" -rd empty_cells='fakeram_.*' > $(LANE)/6_final.gds.log 2>&1 \
	  || { tail -20 $(LANE)/6_final.gds.log; exit 1; }

# lane views from the routed database, a session for each corner
LANE_VIEW_DB ?= $(LANE)/6_final.odb
LANE_VIEWS := $(LANE)/ntt_lane.lef $(LANE)/ntt_lane.slow.lib $(LANE)/ntt_lane.fast.lib $(LANE)/ntt_lane.typical.lib

$(LANE)/views.stamp: $(LANE_VIEW_DB) $(LANE_SDC) flow/views.tcl flow/view_model.tcl scripts/handoff_derate.py $(FLOW_COMMON) FORCE
	$(call stamp,$(VT))
$(LANE_VIEWS) &: $(LANE)/views.stamp
	@echo "views: ntt_lane"
	@for corner in slow fast typical; do \
	  case $$corner in slow) libs='$(SLOW_LIBS)';; fast) libs='$(FAST_LIBS)';; typical) libs='$(TYPICAL_LIBS)';; esac; \
	  $(LANE_ENV) NTT_VIEWS=1 VIEW_CORNER=$$corner STAGE_DB=$(LANE_VIEW_DB) LIB_FILES="$$libs $(MACRO_SLOW_LIBS)" \
	    $(call layout,flow/views.tcl,$(LANE)/views.$$corner.log) || exit 1; \
	done

# engine synthesis, the lane as a black box
$(ENGINE)/1_synth.stamp: designs/ntt_engine.json $(ENGINE_RTL) $(ENGINE_SDC) tools/synth.tcl tools/flow.mk FORCE
	$(call stamp,$(VT) $(DONT_USE_CELLS) $(NTT_MODE))
$(ENGINE)/1_synth.v: $(ENGINE)/1_synth.stamp
	@echo "synthesis: ntt_engine"
	@mkdir -p $(ENGINE)/synth
	$(call synthesize,ntt_engine,$(ENGINE)/synth,$(ENGINE_RTL),$(ENGINE_SDC),ntt_lane)
	@cp $(ENGINE)/synth/synth.v $@

# engine layout stages, on the lane's abstract and slow timing view
ENGINE_ENV = DESIGN_NAME=ntt_engine RESULTS_DIR=$(ENGINE) SDC_FILE=$(ENGINE_SDC) \
  ADDITIONAL_LEFS="$(MACRO_LEFS) $(LANE)/ntt_lane.lef" LIB_FILES="$(SLOW_LIBS) $(MACRO_SLOW_LIBS) $(LANE)/ntt_lane.slow.lib"
$(ENGINE)/2_1_floorplan.stamp: $(ENGINE)/1_synth.v $(LANE_VIEWS) $(ENGINE_SDC) flow/engine_floorplan.tcl flow/engine_pins.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(VT) $(NTT_MODE))
$(ENGINE)/2_1_floorplan.odb: $(ENGINE)/2_1_floorplan.stamp
	@echo "floorplan: ntt_engine"
	@$(ENGINE_ENV) STAGE_NETLIST=$(ENGINE)/1_synth.v $(call layout,flow/engine_floorplan.tcl,$(ENGINE)/2_1_floorplan.log)

$(ENGINE)/2_2_grid.stamp: $(ENGINE)/2_1_floorplan.odb $(LANE_VIEWS) $(ENGINE_SDC) flow/engine_grid.tcl $(FLOW_COMMON) FORCE
	$(call stamp,)
$(ENGINE)/2_2_grid.odb: $(ENGINE)/2_2_grid.stamp
	@echo "power grid: ntt_engine"
	@$(ENGINE_ENV) STAGE_DB=$(ENGINE)/2_1_floorplan.odb $(call layout,flow/engine_grid.tcl,$(ENGINE)/2_2_grid.log)

$(ENGINE)/2_3_scan.stamp: $(ENGINE)/2_2_grid.odb $(LANE_VIEWS) $(ENGINE_SDC) flow/scan_swap.tcl flow/spare_cells.tcl flow/scan_clocks.tcl $(FLOW_COMMON) FORCE
	$(call stamp,)
$(ENGINE)/2_3_scan.odb: $(ENGINE)/2_3_scan.stamp
	@echo "scan swap: ntt_engine"
	@$(ENGINE_ENV) STAGE_DB=$(ENGINE)/2_2_grid.odb $(call layout,flow/scan_swap.tcl,$(ENGINE)/2_3_scan.log)

$(ENGINE)/3_1_gplace.stamp: $(ENGINE)/2_3_scan.odb $(LANE_VIEWS) $(ENGINE_SDC) flow/global_place.tcl flow/engine_port_registers.tcl flow/scan_stitch.tcl flow/scan_clocks.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(NTT_MODE))
$(ENGINE)/3_1_gplace.odb: $(ENGINE)/3_1_gplace.stamp
	@echo "global placement and scan stitch: ntt_engine"
	@$(ENGINE_ENV) PORT_REGISTERS_TCL=flow/engine_port_registers.tcl STAGE_DB=$(ENGINE)/2_3_scan.odb \
	  $(call layout,flow/global_place.tcl,$(ENGINE)/3_1_gplace.log)

$(ENGINE)/3_2_place.stamp: $(ENGINE)/3_1_gplace.odb $(LANE_VIEWS) $(ENGINE_SDC) flow/engine_place.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(NTT_MODE))
$(ENGINE)/3_2_place.odb: $(ENGINE)/3_2_place.stamp
	@echo "repair and detailed placement: ntt_engine"
	@$(ENGINE_ENV) STAGE_DB=$(ENGINE)/3_1_gplace.odb $(call layout,flow/engine_place.tcl,$(ENGINE)/3_2_place.log)
	@cat $(ENGINE)/3_2_place.wns.txt

# spare cells unchanged at every stage after the scan swap
SPARE_STAGES ?= 3_1_gplace 3_2_place 4_1_cts 5_1_grt 5_2_route 6_final
SPARE_CHECK = python3 scripts/check_floorplan.py --only spares --lef $(CELL_LEFS) $(MACRO_LEFS)

define spare_stages
	@test -f $(1)/spare_cells.txt || { echo "spares: no $(1)/spare_cells.txt"; exit 1; }
	@for stage in $(SPARE_STAGES); do \
	  test -f $(1)/$$stage.def || { echo "spares: no $(1)/$$stage.def"; exit 1; }; \
	  echo "== $$stage"; $(SPARE_CHECK) $(2) --spares $(1)/spare_cells.txt --def $(1)/$$stage.def || exit 1; \
	done
endef

lane-spares:
	$(call spare_stages,$(LANE),)

engine-spares:
	$(call spare_stages,$(ENGINE),$(LANE)/ntt_lane.lef)

spares: lane-spares engine-spares

# the clusters of both levels as a table for the integration notes
spare-table: $(LANE)/spare_cells.txt $(ENGINE)/spare_cells.txt scripts/spare_table.py
	python3 scripts/spare_table.py --level ntt_lane $(LANE)/spare_cells.txt --level ntt_engine $(ENGINE)/spare_cells.txt \
	  --source " from each level's spare_cells.txt, by make spare-table" > doc/spare_cells.rst

# A spare cell moved by one site and another resized must both be named.
SPARES_BAD := $(BUILD)/spares_bad
spares-bad:
	@test -f $(LANE)/3_1_gplace.def || { echo "spares-bad: no $(LANE)/3_1_gplace.def"; exit 1; }
	@mkdir -p $(SPARES_BAD)
	@perl -pe 's/^( *- spare_0_nand2_0 \S+ \+ FIXED \( )(\d+)/$$1 . ($$2 + 54)/e; s/^( *- spare_1_buf )BUFx2_/$$1BUFx4_/' \
	  $(LANE)/3_1_gplace.def > $(SPARES_BAD)/3_1_gplace.def
	@if $(SPARE_CHECK) --spares $(LANE)/spare_cells.txt --def $(SPARES_BAD)/3_1_gplace.def > $(SPARES_BAD)/check.log; then \
	  cat $(SPARES_BAD)/check.log; echo "spares-bad: a moved and a resized spare passed"; exit 1; fi
	@cat $(SPARES_BAD)/check.log
	@for fault in 'spare_0_nand2_0 stands at' 'spare_1_buf is now BUFx4'; do \
	  grep -q "$$fault" $(SPARES_BAD)/check.log || { echo "spares-bad: the check missed '$$fault'"; exit 1; }; \
	done
	@echo "spares-bad: the moved and the resized spare were refused, as they must be"

# The constraint check passes over unclocked spare flops alone: a scan flop
# taken off its clock in a copy of the placed lane must be named.
unclocked-bad:
	@test -f $(LANE)/3_1_gplace.odb || { echo "unclocked-bad: no $(LANE)/3_1_gplace.odb"; exit 1; }
	@mkdir -p $(SPARES_BAD)
	@printf '%s\n' 'source flow/load.tcl' 'set block [ord::get_db_block]' \
	  'set flop [$$block findInst {xo_valid_q$$_DFF_P_}]' '[$$flop findITerm CLK] disconnect' \
	  'puts "doctored: [$$flop getName] off its clock"' 'check_constraints' > $(SPARES_BAD)/unclocked.tcl
	@if ( $(LANE_ENV) STAGE_DB=$(LANE)/3_1_gplace.odb \
	    $(call layout,$(SPARES_BAD)/unclocked.tcl,$(SPARES_BAD)/unclocked.log) ) > /dev/null; then \
	  echo "unclocked-bad: a functional flop off its clock passed"; exit 1; fi
	@grep -E '^(doctored|unclocked): |register clock pins are unclocked' $(SPARES_BAD)/unclocked.log
	@grep -q '^unclocked: xo_valid_q' $(SPARES_BAD)/unclocked.log \
	  || { echo "unclocked-bad: the check did not name xo_valid_q"; exit 1; }
	@echo "unclocked-bad: the unclocked flop was refused, as it must be"

# pictures
VIEWER ?= openroad
$(ENGINE)/%.png: ADDITIONAL_LEFS = $(MACRO_LEFS) $(LANE)/ntt_lane.lef
$(BUILD)/picture.stamp: flow/picture.tcl FORCE
	$(call stamp,)
$(BUILD)/%.png: $(BUILD)/%.def $(BUILD)/picture.stamp
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1600 \
	  $(VIEWER) -no_init -exit flow/picture.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_1_floorplan.odb
lane-grid: $(LANE)/2_2_grid.odb
lane-scan: $(LANE)/2_3_scan.odb
lane-gplace: $(LANE)/3_1_gplace.odb
lane-place: $(LANE)/3_2_place.odb $(LANE)/3_2_place.png
lane-cts: $(LANE)/4_1_cts.odb $(LANE)/4_1_cts.png
lane-grt: $(LANE)/5_1_grt.odb
lane-route: $(LANE)/5_2_route.odb
lane-final: $(LANE_FINAL) $(LANE)/6_final.gds $(LANE)/6_final.png
lane-views: $(LANE_VIEWS)

engine-synth: $(ENGINE)/1_synth.v
engine-floorplan: $(ENGINE)/2_1_floorplan.odb $(ENGINE)/2_1_floorplan.png
engine-grid: $(ENGINE)/2_2_grid.odb
engine-scan: $(ENGINE)/2_3_scan.odb
engine-gplace: $(ENGINE)/3_1_gplace.odb
engine-place: $(ENGINE)/3_2_place.odb $(ENGINE)/3_2_place.png

ci-flow: lane-gplace

include flow/engine_route.mk
include flow/flat_timing.mk
include flow/power.mk
include flow/handoff.mk
include flow/layout_checks.mk
include tools/xcheck.mk
include tools/tap_reset.mk
include tools/latency.mk
include tools/netsim.mk
include tools/netsim_sdf.mk
include tools/mutants.mk
include formal/formal.mk
include formal/regs_crossing/regs_crossing.mk
include ci.mk
include tests/checks.mk
include flow/usage.mk
include flow/instances.mk
include flow/pins.mk

# whole sign-off of each level, lane first, one run at a time, while the
# hand-off and the project's own checks run beside them. The checks run side
# by side, each in a make of its own with its result kept in a file, so a
# failed check stops none of the others. Only SIGNOFF PASS at both levels
# with every check passed ends with exit 0.
SIGNOFF_CORES ?= 10
SIGNOFF_ARGS ?=
CHECK_JOBS ?= 4
CHECK_RESULTS := $(BUILD)/signoff/checks
OWN_CHECKS := xcheck tap-reset latency vt-share scan-shift bist-netlist flat-timing power ir port-registers clock-slew \
  outline scan-shift-sdf bist-sdf column-sdf mutant-proofs stall-saturation pin-order instance-classes instance-goals spares \
  regs-crossing regs-crossing-proof
OWN_CHECKS_BAD := $(addsuffix -bad,$(OWN_CHECKS)) macros-bad route-overflow-bad handoff-bad \
  stall-count-bad scan-stalls-bad unclocked-bad repair-cones-bad sdfsim-start-bad
SIGNOFF_CHECKS := handoff $(OWN_CHECKS)

$(CHECK_RESULTS)/%.result: FORCE
	@mkdir -p $(@D)
	@if $(MAKE) --no-print-directory $* > $(CHECK_RESULTS)/$*.log 2>&1; \
	  then echo pass > $@; else echo FAIL > $@; fi
	@echo "== $*: $$(cat $@), log in $(CHECK_RESULTS)/$*.log"

# The outline and pin-order checks read the hand-off abstracts, the netlist simulations
# share their cell models and delay files, and the power and IR analyses
# and the Vt count take the final netlists as targets of the layout, so
# these wait for each other.
$(CHECK_RESULTS)/outline.result: $(CHECK_RESULTS)/handoff.result
$(CHECK_RESULTS)/pin-order.result: $(CHECK_RESULTS)/handoff.result
$(CHECK_RESULTS)/instance-goals.result: $(CHECK_RESULTS)/instance-classes.result
$(CHECK_RESULTS)/power.result: $(CHECK_RESULTS)/vt-share.result
$(CHECK_RESULTS)/ir.result: $(CHECK_RESULTS)/power.result
$(CHECK_RESULTS)/bist-netlist.result: $(CHECK_RESULTS)/scan-shift.result
$(CHECK_RESULTS)/scan-shift-sdf.result: $(CHECK_RESULTS)/bist-netlist.result
$(CHECK_RESULTS)/bist-sdf.result: $(CHECK_RESULTS)/scan-shift-sdf.result
$(CHECK_RESULTS)/column-sdf.result: $(CHECK_RESULTS)/bist-sdf.result

signoff: lane-final lane-views engine-final engine-bumps engine-bump-handoff engine-bump-sweep
	@rm -rf $(CHECK_RESULTS)
	@mkdir -p $(BUILD)/signoff
	@$(MAKE) --no-print-directory -j $(CHECK_JOBS) $(SIGNOFF_CHECKS:%=$(CHECK_RESULTS)/%.result) \
	  > $(BUILD)/signoff/checks.log 2>&1 & checks=$$!; \
	failed=""; \
	for level in ntt_lane ntt_engine; do \
	  echo "== sign-off of $$level"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 | tee $(BUILD)/signoff/$$level.log; \
	  grep -v '^ *$$' $(BUILD)/signoff/$$level.log | tail -n 1 | grep -q '^SIGNOFF PASS' || failed="$$failed $$level"; \
	done; \
	wait $$checks; \
	cat $(BUILD)/signoff/checks.log; \
	for check in $(SIGNOFF_CHECKS); do \
	  grep -qx pass $(CHECK_RESULTS)/$$check.result 2>/dev/null || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: both levels signed off, every own check passed"

# each own check on a broken input, which it must refuse
checks-bad:
	@failed=""; \
	for check in $(OWN_CHECKS_BAD); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-bad: failed:$$failed"; exit 1; fi

# SLVT share of all instances, the lane counted four times
VT_SHARE_ENGINE ?= $(ENGINE)
vt-share: $(LANE)/6_final.v $(VT_SHARE_ENGINE)/6_final.v
	python3 scripts/check_vt_share.py ntt_lane=$(LANE)/6_final.v:4 ntt_engine=$(VT_SHARE_ENGINE)/6_final.v

vt-share-bad:
	@if python3 scripts/check_vt_share.py bad=tests/cases/vt_share_bad.v; then \
	  echo "vt-share-bad: half the cells SLVT passed"; exit 1; \
	else echo "vt-share-bad: refused, as it must be"; fi

FORCE:
.PHONY: FORCE all signoff checks-bad vt-share vt-share-bad spares spare-table lane-spares engine-spares spares-bad unclocked-bad lane-synth lane-floorplan lane-grid lane-scan lane-gplace lane-place lane-cts lane-grt lane-route lane-final lane-views engine-synth engine-floorplan engine-grid engine-scan engine-gplace engine-place ci-flow ci
.DELETE_ON_ERROR:
