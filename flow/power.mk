# Standard-cell power in the workload's peak and idle windows, and the static IR drop at 1.25 times peak
#
#   make power ir power-bad ir-bad ir-maps ir-tables power-tables

include tools/power_sim.mk

POWER := $(BUILD)/power
POWER_LANE ?= $(LANE)
POWER_ENGINE ?= $(ENGINE)
POWER_LANE_SPEF ?= $(POWER_LANE)/6_final.spef
POWER_ENGINE_SPEF ?= $(POWER_ENGINE)/6_final.spef
POWER_BUMPS ?= $(POWER_ENGINE)/bumps
POWER_NETLISTS = $(POWER_LANE)/6_final.v $(POWER_ENGINE)/6_final.v
POWER_RTL ?= $(ENGINE_RTL)
POWER_BENCH ?= tb/ntt_ref_pkg.sv tb/ntt_engine_tb.sv
POWER_DUMP ?= tests/power_dump.sv
POWER_WORKLOAD := +test=workload +seed=1
POWER_VOLTS := 0.7
POWER_IDLE_PCT := 15
# Release 2.0 may not draw more at full load than release 1.2 did.
POWER_FULL_MAX_MW ?= 86.5

# The session's outputs and its windows can be moved, so that a bad input
# reuses the simulation.
POWER_RUN ?= $(POWER)
POWER_WINDOWS_FILE ?= $(POWER)/windows.txt

# The RTL run finds the windows, and the netlists then run the same
# workload with the dump open in them. Both must print the same figures.
$(POWER)/sim.stamp: $(POWER_RTL) $(POWER_BENCH) $(POWER_DUMP) $(POWER_NETLISTS) tools/power_sim.mk FORCE
	$(call stamp,$(POWER_WORKLOAD) $(KIT))
$(POWER)/windows.txt $(POWER)/workload.vcd &: $(POWER)/sim.stamp
	@echo "power: workload on the RTL, then on the final netlists"
	$(call power_sim_models,$(POWER)/models)
	$(call power_sim_run,$(POWER),rtl,$(POWER_RTL) $(POWER_BENCH),ntt_engine_tb,$(POWER_WORKLOAD))
	@grep '^FIGURE ' $(POWER)/rtl.log > $(POWER)/rtl.figures
	@grep -E '^FIGURE (peak|idle)_(from|to)_ns [0-9.]+$$' $(POWER)/rtl.log | awk '{ print "+" $$2 "=" $$3 }' > $(POWER)/windows.args
	@test $$(wc -l < $(POWER)/windows.args) -eq 4 || { echo "power: the workload printed no peak and idle windows"; exit 1; }
	$(call power_sim_run,$(POWER),netlist,$(POWER_NETLISTS) $(POWER_BENCH) $(POWER_DUMP),ntt_engine_tb power_dump,$(POWER_WORKLOAD) +power_vcd=$(POWER)/workload.vcd $$(cat $(POWER)/windows.args))
	@grep '^FIGURE ' $(POWER)/netlist.log > $(POWER)/netlist.figures
	@cmp -s $(POWER)/rtl.figures $(POWER)/netlist.figures \
	  || { echo "power: the netlists' workload differs from the RTL's"; diff $(POWER)/rtl.figures $(POWER)/netlist.figures; exit 1; }
	@test -s $(POWER)/workload.vcd || { echo "power: no dump"; exit 1; }
	@tr '=+' '  ' < $(POWER)/windows.args | awk '{ split($$1, name, "_"); at[name[1] " " name[2]] = $$2 } \
	  END { print "peak", at["peak from"], at["peak to"]; print "idle", at["idle from"], at["idle to"] }' > $(POWER)/windows.txt
	@cat $(POWER)/windows.txt

# activity of every driver pin and input in each window, from its net
POWER_WINDOW_NAMES := peak idle
POWER_TABLES := $(foreach window,$(POWER_WINDOW_NAMES),$(POWER_RUN)/$(window).activity.tsv $(POWER_RUN)/$(window).macros.tsv)
$(POWER_RUN)/activity.stamp: $(POWER_WINDOWS_FILE) $(POWER)/workload.vcd $(POWER_NETLISTS) scripts/vcd_activity.py FORCE
	$(call stamp,$(TYPICAL_LIBS) $(MACRO_SLOW_LIBS))
$(POWER_TABLES) &: $(POWER_RUN)/activity.stamp
	@echo "power: activity of each window"
	@python3 scripts/vcd_activity.py --vcd $(POWER)/workload.vcd --scope ntt_engine_tb.dut --clock clk \
	  --windows $(POWER_WINDOWS_FILE) --netlist $(POWER_ENGINE)/6_final.v --block ntt_lane=$(POWER_LANE)/6_final.v \
	  --liberty $(TYPICAL_LIBS) $(MACRO_SLOW_LIBS) --macro fakeram_256x128 --out $(POWER_RUN)/

# power of every cell in each window, at the typical corner
POWER_OUTPUTS := $(POWER_RUN)/power.cells.tsv $(foreach window,$(POWER_WINDOW_NAMES),$(addprefix $(POWER_RUN)/power.$(window).,groups.json instances.json))
$(POWER_RUN)/power.stamp: $(POWER_TABLES) $(POWER_NETLISTS) $(POWER_ENGINE_SPEF) $(POWER_LANE_SPEF) $(ENGINE_SDC) flow/power.tcl FORCE
	$(call stamp,$(VT))
$(POWER_OUTPUTS) &: $(POWER_RUN)/power.stamp
	@echo "power: typical corner, $(POWER_WINDOW_NAMES) windows"
	@POWER_LIB_FILES="$(TYPICAL_LIBS) $(MACRO_SLOW_LIBS)" POWER_ENGINE_NETLIST=$(POWER_ENGINE)/6_final.v \
	  POWER_LANE_NETLIST=$(POWER_LANE)/6_final.v POWER_ENGINE_SPEF=$(POWER_ENGINE_SPEF) POWER_LANE_SPEF=$(POWER_LANE_SPEF) \
	  POWER_SDC=$(ENGINE_SDC) POWER_CLOCK=clk POWER_ACTIVITY=$(POWER_RUN)/ POWER_WINDOWS="$(POWER_WINDOW_NAMES)" \
	  POWER_REPORT=$(POWER_RUN)/power $(call layout,flow/power.tcl,$(POWER_RUN)/power.log)

power: $(POWER_OUTPUTS)
	@python3 scripts/power_report.py --power $(POWER_RUN)/power --windows $(POWER_WINDOWS_FILE) \
	  --limit-pct $(POWER_IDLE_PCT) --full-max-mw $(POWER_FULL_MAX_MW) --out $(POWER_RUN)/power.rpt

# The same check with the peak window in place of the idle one, and with a
# 10 mW bound at full load, which it must refuse.
power-bad: $(POWER)/windows.txt
	@mkdir -p $(POWER)/bad
	@awk '$$1 == "peak" { print; print "idle", $$2, $$3 }' $(POWER)/windows.txt > $(POWER)/bad/windows.txt
	@! cmp -s $(POWER)/windows.txt $(POWER)/bad/windows.txt || { echo "power-bad: the edit did not apply"; exit 1; }
	@if $(MAKE) --no-print-directory power POWER_RUN=$(POWER)/bad POWER_WINDOWS_FILE=$(POWER)/bad/windows.txt; then \
	  echo "power-bad: an idle window at full load passed"; exit 1; \
	else echo "power-bad: the idle window at full load was refused, as it must be"; fi
	@test -f $(POWER)/power.cells.tsv || { echo "power-bad: no $(POWER)/power.cells.tsv, run make power first"; exit 1; }
	@if python3 scripts/power_report.py --power $(POWER)/power --windows $(POWER)/windows.txt \
	    --limit-pct $(POWER_IDLE_PCT) --full-max-mw 10 --out $(POWER)/bad/full.rpt > $(POWER)/bad/full.log 2>&1; then \
	  cat $(POWER)/bad/full.log; echo "power-bad: a 10 mW bound at full load passed"; exit 1; fi
	@grep -q '^full load: .* bound 10 mW: FAIL' $(POWER)/bad/full.log \
	  || { cat $(POWER)/bad/full.log; echo "power-bad: a 10 mW bound at full load was not refused for it"; exit 1; }
	@echo "power-bad: a 10 mW bound at full load was refused, as it must be"

# IR drop: the top from the bumps at every offset of the sweep, each lane
# from the top's straps over it, at the peak window's power times IR_SCALE
IR_RUN ?= $(POWER)/ir
IR_SCALE := 1.25
IR_TOTAL_PCT := 3
IR_OFFSETS := 16
MACRO_MW := 3
# a source on each M9 strap under a bump, and at each crossing of a lane's
# M6 straps with the top's M7, as wide as the strap above
BUMP_SOURCE_UM := 1.6
LANE_FEED_UM := 0.544
IR_BUMP_FILES = $(sort $(wildcard $(POWER_BUMPS)/bumps_*_*.toml))

$(IR_RUN)/inputs.stamp: $(POWER)/power.cells.tsv $(POWER)/power.peak.instances.json $(POWER)/peak.macros.tsv \
  $(IR_BUMP_FILES) $(POWER_ENGINE)/6_final.def $(POWER_LANE)/6_final.def scripts/ir_inputs.py scripts/bump_map.py FORCE
	$(call stamp,$(IR_SCALE) $(MACRO_MW) $(POWER_VOLTS) $(BUMP_SOURCE_UM) $(LANE_FEED_UM))
$(IR_RUN)/top.jobs.tsv $(IR_RUN)/lane.jobs.tsv &: $(IR_RUN)/inputs.stamp
	@test $(words $(IR_BUMP_FILES)) -eq $(IR_OFFSETS) \
	  || { echo "ir: $(words $(IR_BUMP_FILES)) bump lists in $(POWER_BUMPS), not $(IR_OFFSETS) (make engine-bump-sweep)"; exit 1; }
	@python3 scripts/ir_inputs.py --power $(POWER)/power --window peak --macros $(POWER)/peak.macros.tsv \
	  --macro-mw $(MACRO_MW) --scale $(IR_SCALE) --volts $(POWER_VOLTS) --bumps $(IR_BUMP_FILES) \
	  --bump-size $(BUMP_SOURCE_UM) --engine-def $(POWER_ENGINE)/6_final.def --lane-def $(POWER_LANE)/6_final.def \
	  --feed-size $(LANE_FEED_UM) --out $(IR_RUN)

IR_LIBS = $(TYPICAL_LIBS) $(MACRO_SLOW_LIBS)
$(IR_RUN)/top.results.tsv: $(IR_RUN)/top.jobs.tsv $(POWER_ENGINE)/6_final.odb flow/ir.tcl
	@echo "ir: ntt_engine, $(IR_OFFSETS) bump offsets"
	@IR_LIB_FILES="$(IR_LIBS)" IR_DB=$(POWER_ENGINE)/6_final.odb IR_JOBS=$< IR_RESULTS=$@ IR_VOLTS=$(POWER_VOLTS) \
	  $(call layout,flow/ir.tcl,$(IR_RUN)/top.log)
$(IR_RUN)/lane.results.tsv: $(IR_RUN)/lane.jobs.tsv $(POWER_LANE)/6_final.odb flow/ir.tcl
	@echo "ir: ntt_lane, each lane's power"
	@IR_LIB_FILES="$(IR_LIBS)" IR_DB=$(POWER_LANE)/6_final.odb IR_JOBS=$< IR_RESULTS=$@ IR_VOLTS=$(POWER_VOLTS) \
	  $(call layout,flow/ir.tcl,$(IR_RUN)/lane.log)

ir: $(IR_RUN)/top.results.tsv $(IR_RUN)/lane.results.tsv
	@python3 scripts/ir_report.py --top $(IR_RUN)/top.results.tsv --lane $(IR_RUN)/lane.results.tsv \
	  --jobs $(IR_RUN)/top.jobs.tsv $(IR_RUN)/lane.jobs.tsv --top-limits signoff/ntt_engine.limits.toml \
	  --lane-limits signoff/ntt_lane.limits.toml --scale $(IR_SCALE) --total-pct $(IR_TOTAL_PCT) \
	  --volts $(POWER_VOLTS) --macro-mw $(MACRO_MW) --out $(IR_RUN)/ir.rpt

# The same check with each net's sources at the first offset cut to one
# point, which it must refuse.
ir-bad: $(POWER)/power.peak.instances.json
	@mkdir -p $(POWER)/bad/bumps
	@test $(words $(IR_BUMP_FILES)) -eq $(IR_OFFSETS) || { echo "ir-bad: no bump sweep in $(POWER_BUMPS)"; exit 1; }
	@cp $(IR_BUMP_FILES) $(POWER)/bad/bumps/
	@first=$(notdir $(firstword $(IR_BUMP_FILES))); \
	  sed 's/^\(sources\.[A-Z]* = \[\[[^]]*\]\).*/\1]/' $(firstword $(IR_BUMP_FILES)) > $(POWER)/bad/bumps/$$first; \
	  ! cmp -s $(firstword $(IR_BUMP_FILES)) $(POWER)/bad/bumps/$$first || { echo "ir-bad: the edit did not apply"; exit 1; }
	@if $(MAKE) --no-print-directory ir IR_RUN=$(POWER)/bad/ir POWER_BUMPS=$(POWER)/bad/bumps; then \
	  echo "ir-bad: one source a net passed"; exit 1; \
	else echo "ir-bad: one source a net was refused, as it must be"; fi

# Drop maps of each level, from the voltage files that make ir keeps of each
# rail's worst analysis
IR_MAPS := $(IR_RUN)/ntt_engine_ir.png $(IR_RUN)/ntt_lane_ir.png
IR_MAP_SCRIPTS := scripts/ir_maps.py scripts/layout_picture.py
$(IR_RUN)/ntt_engine_ir.png: $(IR_RUN)/top.results.tsv $(POWER_ENGINE)/6_final.def $(POWER_LANE)/ntt_lane.lef $(IR_MAP_SCRIPTS)
	python3 scripts/ir_maps.py --results $< --def $(POWER_ENGINE)/6_final.def --lef $(MACRO_LEFS) $(POWER_LANE)/ntt_lane.lef \
	  --label ntt_lane --bumps $(POWER_BUMPS) --volts $(POWER_VOLTS) --bin 2 --out $@ \
	  --title "ntt_engine at each rail's worst bump offset, static IR drop at $(IR_SCALE) times peak"
$(IR_RUN)/ntt_lane_ir.png: $(IR_RUN)/lane.results.tsv $(POWER_LANE)/6_final.def $(IR_MAP_SCRIPTS)
	python3 scripts/ir_maps.py --results $< --def $(POWER_LANE)/6_final.def --lef $(MACRO_LEFS) \
	  --volts $(POWER_VOLTS) --bin 1 --out $@ \
	  --title "ntt_lane, each rail's worst lane in its own coordinates, static IR drop at $(IR_SCALE) times peak"
ir-maps: $(IR_MAPS)

# Tables of the IR and power reports, titled with the run that they come
# from (make ir-tables power-tables REPORT_RUN=NAME)
REPORT_RUN ?=
ir-tables: $(IR_RUN)/top.results.tsv $(IR_RUN)/lane.results.tsv
	@test -n "$(REPORT_RUN)" || { echo "ir-tables: name the run, as in REPORT_RUN=NAME"; exit 1; }
	python3 scripts/ir_tables.py --ir $(IR_RUN) --cells $(POWER)/power.cells.tsv \
	  --top-limits signoff/ntt_engine.limits.toml --lane-limits signoff/ntt_lane.limits.toml --scale $(IR_SCALE) \
	  --total-pct $(IR_TOTAL_PCT) --volts $(POWER_VOLTS) --run $(REPORT_RUN) --out $(POWER_RUN)/ir.rst

power-tables: $(POWER_OUTPUTS)
	@test -n "$(REPORT_RUN)" || { echo "power-tables: name the run, as in REPORT_RUN=NAME"; exit 1; }
	python3 scripts/power_tables.py --power $(POWER_RUN)/power --activity $(POWER_RUN)/ --windows $(POWER_WINDOWS_FILE) \
	  --macro-mw $(MACRO_MW) --limit-pct $(POWER_IDLE_PCT) --run $(REPORT_RUN) --out $(POWER_RUN)/power.rst

.PHONY: power power-bad ir ir-bad ir-maps ir-tables power-tables
