# Scan shift, memory BIST and rst_n in mid-column on the final netlists with routed delays, by poppy

SDFSIM := $(BUILD)/sdfsim
SDFSIM_RUNS ?= $(SDFSIM)
SDFSIM_SDF ?= $(SDFSIM)/sdf
SDFSIM_LANE ?= $(LANE)
SDFSIM_ENGINE ?= $(ENGINE)
SDFSIM_BIST_BENCH ?= tests/bist_tap_tb.sv
SDFSIM_STA ?= sta
SDFSIM_TOOL ?= poppy
SDFSIM_TIMEOUT ?= 5400
SDFSIM_THREADS ?= 4
SDFSIM_MAKE ?= $(MAKE) --no-print-directory
# the bench's seed: its random start values and data
SDFSIM_SEED ?= 1
# corners of make signoff; typical runs by hand, with the SDF's late delays
# (SDFSIM_TYPICAL_EDGE=max) or its early ones (min)
SDFSIM_CORNERS ?= slow fast
SDFSIM_TYPICAL_EDGE ?= max
# start state of every flop and latch: x (unknown, as make signoff runs)
# or random:N (drawn from seed N), by hand into a folder of its own
SDFSIM_START ?= x

# SDF of each level at each corner
# One file serves every mode, since the constraints' modes differ only in
# constants and clock periods, which change no delay that the timer writes.
sdf_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter typical,$(1)),$(TYPICAL_LIBS),$(FAST_LIBS))) $(MACRO_SLOW_LIBS)
SDF_LANE_INPUTS = $(SDFSIM_LANE)/6_final.v $(SDFSIM_LANE)/6_final.spef $(LANE_SDC) flow/sdf.tcl
SDF_ENGINE_INPUTS = $(SDFSIM_ENGINE)/6_final.v $(SDFSIM_ENGINE)/6_final.spef $(ENGINE_SDC) flow/sdf.tcl \
  $(SDFSIM_LANE)/ntt_lane.$(1).lib

# The final netlists are targets of the layout, so the stamps read the
# inputs as they stand rather than name them as prerequisites.
define sdf_stamp
	@mkdir -p $(@D)
	@for input in $(1); do test -f $$input || { echo "sdf: no $$input"; exit 1; }; done
	@{ sha256sum $(1) | sed 's/ .*//'; echo '$(VT)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

$(SDFSIM)/sdf/lane.%.stamp: FORCE
	$(call sdf_stamp,$(SDF_LANE_INPUTS))

$(SDFSIM)/sdf/engine.%.stamp: FORCE
	$(call sdf_stamp,$(call SDF_ENGINE_INPUTS,$*))

$(SDFSIM)/sdf/lane.%.sdf: $(SDFSIM)/sdf/lane.%.stamp
	@echo "sdf: ntt_lane, $* corner"
	@rm -f $@
	@SDF_DESIGN=ntt_lane SDF_LIB_FILES="$(call sdf_libs,$*)" SDF_NETLIST=$(SDFSIM_LANE)/6_final.v \
	  SDF_SPEF=$(SDFSIM_LANE)/6_final.spef SDF_SDC=$(LANE_SDC) NTT_MODE=func SDF_OUT=$@ \
	  $(SDFSIM_STA) -no_init -no_splash -exit flow/sdf.tcl > $(@:.sdf=.log) 2>&1 \
	  || { grep -v '^Warning 1212' $(@:.sdf=.log) | tail -20; rm -f $@; exit 1; }
	@grep '^sdf:' $(@:.sdf=.log)

# The engine's SDF also carries the lane's input wires, joined to the top's
# wires into each lane, and the lane's SDF for inside the engine leaves them out.
$(SDFSIM)/sdf/engine.%.sdf: $(SDFSIM)/sdf/engine.%.stamp $(SDFSIM)/sdf/lane.%.sdf
	@echo "sdf: ntt_engine, $* corner"
	@rm -f $@ $(SDFSIM)/sdf/lane_inner.$*.sdf
	@SDF_DESIGN=ntt_engine SDF_DROP_CELLS=ntt_lane SDF_LIB_FILES="$(call sdf_libs,$*) $(SDFSIM_LANE)/ntt_lane.$*.lib" \
	  SDF_NETLIST=$(SDFSIM_ENGINE)/6_final.v SDF_SPEF=$(SDFSIM_ENGINE)/6_final.spef SDF_SDC=$(ENGINE_SDC) \
	  SDF_LANE_SDF=$(SDFSIM)/sdf/lane.$*.sdf SDF_LANE_INNER=$(SDFSIM)/sdf/lane_inner.$*.sdf \
	  NTT_MODE=func SDF_OUT=$@ $(SDFSIM_STA) -no_init -no_splash -exit flow/sdf.tcl > $(@:.sdf=.log) 2>&1 \
	  || { grep -v '^Warning 1212' $(@:.sdf=.log) | tail -20; rm -f $@; exit 1; }
	@grep '^sdf:' $(@:.sdf=.log)

.PRECIOUS: $(SDFSIM)/sdf/lane.%.stamp $(SDFSIM)/sdf/engine.%.stamp

sdf: $(foreach level,lane engine,$(foreach corner,$(SDFSIM_CORNERS),$(SDFSIM)/sdf/$(level).$(corner).sdf))

# cell models, the same copies as the runs without delays
sdfsim-models:
	@$(MAKE) --no-print-directory netsim-models NETSIM=$(SDFSIM)

# Setup is judged on the slowest delays of the slow corner and hold on the
# fastest of the fast one. Negative check limits act, as the Liberty gives
# them, and a violation drives the flop's output unknown as well as being
# reported. Wires that end on an output port of the SDF's own scope (a
# lane's outputs, the engine's pins) act only with -sdf_port_wires. Such a
# wire takes the netlist's precision, and at 1 ps the 0.29 ps wire into
# in_ready rounded to nothing and was counted as not applied, so the runs
# use 10 fs.
sdf_edge = $(if $(filter slow,$(1)),max,$(if $(filter typical,$(1)),$(SDFSIM_TYPICAL_EDGE),min))
SDFSIM_SIM = timeout $(SDFSIM_TIMEOUT) $(SDFSIM_TOOL) sim --threads $(SDFSIM_THREADS) --seed $(SDFSIM_SEED) --timescale 1ns/10fs \
  -neg_tchk -tchk_xgen -sdf_port_wires $(if $(filter random:%,$(SDFSIM_START)),-initreg $(SDFSIM_START))

# first clock edge of each bench at the ports, ns
SDFSIM_SCAN_EDGE_NS ?= 5
SDFSIM_BIST_EDGE_NS ?= 20.28
SDFSIM_BENCH_EDGE_NS ?= 0.28

ifeq ($(filter x random:%,$(SDFSIM_START)),)
$(error SDFSIM_START is x or random:N, not $(SDFSIM_START))
endif

# From a random start, the drawn values settle through the netlist's delays
# at time 0 while the clock nets leave their unknown state, and the cell
# models report checks there. Those are judged only from the first edge of
# a clock port on (the bench's $(1) ns), before which no edge reached the
# design. The times in the report are in the unit of its summary line.
sdfsim_late_checks = unit=$$(sed -n 's/^\[tchk\] timing checks .*unit \([0-9]*\)\([fpn]\)s).*/\1 \2/p' $(2)/run.log); \
  if [ -z "$$unit" ] || [ ! -f $(2)/checks.txt ]; then echo "no timing-check report"; else \
  awk -F'\t' -v unit="$$unit" -v edge=$(1) ' \
    BEGIN { split(unit, part, " "); scale = part[1] * (part[2] == "f" ? 1e-6 : part[2] == "p" ? 1e-3 : 1) } \
    NR == 1 { next } \
    { if ($$5 * scale >= edge || $$6 * scale >= edge) { late++; if (late <= 10) line[late] = $$4 " at " $$2 " at " $$5 * scale " ns" } else early++ } \
    END { print early + 0 " before the first clock edge at " edge " ns, " late + 0 " after it"; \
      for (i = 1; i <= late && i <= 10; i++) print "violation: " line[i] }' $(2)/checks.txt; fi

# -sdf options: $(1) corner, $(2) scope of the engine, empty for the lane alone
sdf_options = $(if $(2),-sdf $(call sdf_edge,$(1)):$(2)=$(SDFSIM_SDF)/engine.$(1).sdf \
    $(foreach lane,0 1 2 3,-sdf $(call sdf_edge,$(1)):$(2).u_lane$(lane)=$(SDFSIM_SDF)/lane_inner.$(1).sdf),\
  -sdf $(call sdf_edge,$(1)):scan_shift_tb.dut=$(SDFSIM_SDF)/lane.$(1).sdf)

# files list: models, then the sources given
sdfsim_files = { for model in $(NETSIM_KIT_CELLS) $(SDFSIM)/models/*_L.v $(SDFSIM)/models/*_SL.v \
  $(SDFSIM)/models/fakeram_256x128.v; do echo "-v $$model"; done; for file in $(1); do echo $$file; done; } > $(2)

# A run passes on exit 0 and its pass line, with every SDF applied in full
# (one summary line each, no parse error, unmatched cell or unresolved
# wire) and no timing-check violation. $(1) name, $(2) folder, $(3) top,
# $(4) options, $(5) pass line, $(6) number of SDF files, $(7) the bench's
# first clock edge, ns
define sdfsim_run
	@mkdir -p $(2)
	@rm -f $(2)/run.log $(2)/checks.txt
	@start=$$(date +%s); \
	$(SDFSIM_SIM) -f $(2)/files.f --top $(3) $(4) -tchk_report $(2)/checks.txt > $(2)/run.log 2>&1; \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  grep -E '^(CHAIN|SCAN|BIST|BENCH|MBSTAT|STATUS|test |[0-9]+ chains|[0-9]+ columns|[0-9.]+ us simulated|\[tchk\])' $(2)/run.log; \
	  echo "$(1): exit $$status after $$seconds s"; echo "$$seconds" > $(2)/seconds.txt; \
	  failed=; \
	  if [ $$status -eq 124 ]; then echo "$(1): timed out after $(SDFSIM_TIMEOUT) s"; failed=1; \
	  elif [ $$status -ne 0 ]; then failed=1; fi; \
	  applied=$$(grep '^\[sdf\]' $(2)/run.log \
	    | grep -E 'cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\)' \
	    | grep -E 'IOPATH ([0-9]+) \(\1 applied\)' \
	    | grep -E 'INTERCONNECT/PORT ([0-9]+) \(\1 applied, 0 unresolved\)' \
	    | grep -E 'TIMINGCHECK ([0-9]+) \(\1 applied\)' \
	    | grep -c 'skipped constructs 0; parse errors 0'); \
	  if [ "$$applied" != "$(6)" ] || grep -q 'entries were not applied' $(2)/run.log; then \
	    echo "$(1): $$applied of $(6) SDF files applied in full"; grep '^\[sdf\]\|not applied' $(2)/run.log; failed=1; fi; \
	  if [ '$(SDFSIM_START)' != x ]; then \
	    late=$$($(call sdfsim_late_checks,$(7),$(2))); \
	    echo "$(1): start $(SDFSIM_START), timing-check violations $$(echo "$$late" | head -1)"; \
	    if ! echo "$$late" | head -1 | grep -q ', 0 after it$$'; then \
	      echo "$$late" | sed -n 's/^violation: /$(1): violation: /p'; failed=1; fi; \
	  elif ! grep -qE '^\[tchk\] timing checks .*: 0 violation\(s\)' $(2)/run.log; then \
	    echo "$(1): timing-check violations, or no report of them"; failed=1; \
	    awk -F'\t' -v name='$(1)' 'NR > 1 { count[$$4 " at " $$2]++ } \
	      END { for (key in count) print name ": violation: " count[key] " x " key }' $(2)/checks.txt 2>/dev/null \
	      | sort -t: -k3 | head -10; fi; \
	  if ! grep -qx '$(5)' $(2)/run.log; then echo "$(1): no $(5)"; failed=1; fi; \
	  if [ -n "$$failed" ]; then echo "$(1): FAIL, see $(2)/run.log"; exit 1; fi
endef

# scan shift at 100 MHz, the lane alone and the engine with its lanes, at
# both corners, at the bench's seed SDFSIM_SEED (1 in make signoff; another
# seed runs into a folder of its own, SDFSIM_RUNS)
SDFSIM_SCAN_RUNS := $(foreach level,lane engine,$(foreach corner,$(SDFSIM_CORNERS),scan-shift-sdf-$(level)-$(corner)))

scan-shift-sdf: $(SDFSIM_SCAN_RUNS)

$(foreach corner,$(SDFSIM_CORNERS),scan-shift-sdf-lane-$(corner)): scan-shift-sdf-lane-%: sdfsim-models $(SDFSIM_SDF)/lane.%.sdf
	@$(call netsim_inputs,$(SDFSIM_LANE)/6_final.v $(SDFSIM_LANE)/scan_chains.txt)
	@mkdir -p $(SDFSIM_RUNS)/scan_lane_$*
	@python3 scripts/scan_lengths.py --lane $(SDFSIM_LANE)/scan_chains.txt \
	  -o $(SDFSIM_RUNS)/scan_lane_$*/chains.txt > $(SDFSIM_RUNS)/scan_lane_$*/chains.log
	@$(call sdfsim_files,$(SDFSIM_LANE)/6_final.v $(NETSIM_SCAN_BENCH),$(SDFSIM_RUNS)/scan_lane_$*/files.f)
	$(call sdfsim_run,scan-shift-sdf lane $*,$(SDFSIM_RUNS)/scan_lane_$*,scan_shift_tb,+chains=$(SDFSIM_RUNS)/scan_lane_$*/chains.txt +seed=$(SDFSIM_SEED) $(call sdf_options,$*,),SCAN PASS,1,$(SDFSIM_SCAN_EDGE_NS))

$(foreach corner,$(SDFSIM_CORNERS),scan-shift-sdf-engine-$(corner)): scan-shift-sdf-engine-%: sdfsim-models $(SDFSIM_SDF)/lane.%.sdf $(SDFSIM_SDF)/engine.%.sdf
	@$(call netsim_inputs,$(SDFSIM_LANE)/6_final.v $(SDFSIM_LANE)/scan_chains.txt $(SDFSIM_ENGINE)/6_final.v $(SDFSIM_ENGINE)/scan_chains.txt)
	@mkdir -p $(SDFSIM_RUNS)/scan_engine_$*
	@python3 scripts/scan_lengths.py --lane $(SDFSIM_LANE)/scan_chains.txt \
	  --engine $(SDFSIM_ENGINE)/scan_chains.txt --engine-netlist $(SDFSIM_ENGINE)/6_final.v \
	  -o $(SDFSIM_RUNS)/scan_engine_$*/chains.txt > $(SDFSIM_RUNS)/scan_engine_$*/chains.log
	@$(call sdfsim_files,$(SDFSIM_LANE)/6_final.v $(SDFSIM_ENGINE)/6_final.v $(NETSIM_SCAN_BENCH),$(SDFSIM_RUNS)/scan_engine_$*/files.f)
	$(call sdfsim_run,scan-shift-sdf engine $*,$(SDFSIM_RUNS)/scan_engine_$*,scan_shift_tb,+define+SCAN_ENGINE +chains=$(SDFSIM_RUNS)/scan_engine_$*/chains.txt +seed=$(SDFSIM_SEED) $(call sdf_options,$*,scan_shift_tb.dut),SCAN PASS,5,$(SDFSIM_SCAN_EDGE_NS))

# memory BIST through the TAP at core speed, at both corners, and the
# bench's own BIST run at the fast corner. The bench reads the column
# outputs at the falling edge of clk, which at the slow corner comes before
# they settle, so its run is left out there.
bist-sdf: $(foreach corner,$(SDFSIM_CORNERS),bist-sdf-$(corner)) bist-sdf-bench-fast

$(foreach corner,$(SDFSIM_CORNERS),bist-sdf-$(corner)): bist-sdf-%: sdfsim-models $(SDFSIM_SDF)/lane.%.sdf $(SDFSIM_SDF)/engine.%.sdf
	@$(call netsim_inputs,$(SDFSIM_LANE)/6_final.v $(SDFSIM_ENGINE)/6_final.v)
	@mkdir -p $(SDFSIM_RUNS)/bist_$*
	@$(call sdfsim_files,$(SDFSIM_LANE)/6_final.v $(SDFSIM_ENGINE)/6_final.v $(SDFSIM_BIST_BENCH),$(SDFSIM_RUNS)/bist_$*/files.f)
	$(call sdfsim_run,bist-sdf $*,$(SDFSIM_RUNS)/bist_$*,bist_tap_tb,$(call sdf_options,$*,bist_tap_tb.dut),BIST PASS,5,$(SDFSIM_BIST_EDGE_NS))

bist-sdf-bench-fast: sdfsim-models $(SDFSIM_SDF)/lane.fast.sdf $(SDFSIM_SDF)/engine.fast.sdf
	@$(call netsim_inputs,$(SDFSIM_LANE)/6_final.v $(SDFSIM_ENGINE)/6_final.v)
	@mkdir -p $(SDFSIM_RUNS)/bench_bist_fast
	@$(call sdfsim_files,$(SDFSIM_LANE)/6_final.v $(SDFSIM_ENGINE)/6_final.v $(NETSIM_BENCH),$(SDFSIM_RUNS)/bench_bist_fast/files.f)
	$(call sdfsim_run,bist-sdf bench fast,$(SDFSIM_RUNS)/bench_bist_fast,ntt_engine_tb,+test=bist $(call sdf_options,fast,ntt_engine_tb.dut),BENCH PASS,5,$(SDFSIM_BENCH_EDGE_NS))

# Bad inputs, each a copy of the SDF files with one delay made late
#
# Shift at the fast corner: the clock pin of chain 0's eleventh flop (from
# the stitch listing) gets 300 ps, so that flop takes the bit that its
# neighbour launches on the same edge, and chain 0 must come out one flop
# short. A lane clock later than the half cycle that a lockup latch covers
# can't be tried, since the simulator drops a clock pulse shorter than its
# delay.
SDFSIM_BAD_FLOP = $(shell awk '$$1 == 0 && $$2 == 10 { print $$3 }' $(SDFSIM_ENGINE)/scan_chains.txt 2>/dev/null | tr -d '\\')

scan-shift-sdf-bad: sdfsim-models $(SDFSIM_SDF)/lane.fast.sdf $(SDFSIM_SDF)/engine.fast.sdf
	@test -n '$(SDFSIM_BAD_FLOP)' || { echo "scan-shift-sdf-bad: no flop at position 10 of chain 0"; exit 1; }
	@mkdir -p $(SDFSIM)/bad/scan-shift-sdf-bad/sdf
	@cp $(SDFSIM_SDF)/lane.fast.sdf $(SDFSIM_SDF)/lane_inner.fast.sdf $(SDFSIM)/bad/scan-shift-sdf-bad/sdf/
	@awk -v flop='$(SDFSIM_BAD_FLOP)/CLK' ' \
	  $$1 == "(INTERCONNECT" { pin = $$3; gsub(/\\/, "", pin) } \
	  $$1 == "(INTERCONNECT" && pin == flop { $$0 = "    (INTERCONNECT " $$2 " " $$3 " (300::300) (300::300))"; doctored++ } \
	  { print } \
	  END { exit doctored != 1 }' $(SDFSIM_SDF)/engine.fast.sdf > $(SDFSIM)/bad/scan-shift-sdf-bad/sdf/engine.fast.sdf \
	  || { echo 'scan-shift-sdf-bad: no single wire into $(SDFSIM_BAD_FLOP)/CLK'; exit 1; }
	@diff $(SDFSIM_SDF)/engine.fast.sdf $(SDFSIM)/bad/scan-shift-sdf-bad/sdf/engine.fast.sdf | sed -n 's/^> */scan-shift-sdf-bad: /p'
	@if $(SDFSIM_MAKE) scan-shift-sdf-engine-fast SDFSIM_RUNS=$(SDFSIM)/bad/scan-shift-sdf-bad \
	    SDFSIM_SDF=$(SDFSIM)/bad/scan-shift-sdf-bad/sdf > $(SDFSIM)/bad/scan-shift-sdf-bad/make.log 2>&1; then \
	  cat $(SDFSIM)/bad/scan-shift-sdf-bad/make.log; echo "scan-shift-sdf-bad: a flop clocked 300 ps late passed"; exit 1; fi; \
	grep -E 'FAIL|violation' $(SDFSIM)/bad/scan-shift-sdf-bad/make.log; \
	if ! awk '$$1 == "CHAIN" && $$2 == 0 && /FAIL$$/ && $$4 == $$7 - 1 { found = 1 } END { exit !found }' \
	      $(SDFSIM)/bad/scan-shift-sdf-bad/make.log \
	    || [ "$$(grep -c '^CHAIN .*FAIL' $(SDFSIM)/bad/scan-shift-sdf-bad/make.log)" != 1 ]; then \
	  echo "scan-shift-sdf-bad: the run failed, but not as chain 0 one flop short"; exit 1; fi; \
	echo "scan-shift-sdf-bad: the hold break on chain 0 was refused, as it must be"

# BIST at the slow corner: the clock gate of lane 0 (CLK to GCLK) gets
# 400 ps, which breaks hold on the top's paths into lane 0.
# At 10 fs the late clock shows as failed macros of lane 0 alone (MBSTAT
# 36'h3F3: done, fail and flags 4 to 9) rather than as a timing check.
bist-sdf-bad: sdfsim-models $(SDFSIM_SDF)/lane.slow.sdf $(SDFSIM_SDF)/engine.slow.sdf
	@mkdir -p $(SDFSIM)/bad/bist-sdf-bad/sdf
	@cp $(SDFSIM_SDF)/lane.slow.sdf $(SDFSIM_SDF)/lane_inner.slow.sdf $(SDFSIM)/bad/bist-sdf-bad/sdf/
	@awk ' \
	  /\(INSTANCE / { gate = /\(INSTANCE u_lane0_gate\\.u_icg\)/ } \
	  gate && /\(IOPATH CLK GCLK / { doctored += gsub(/\([0-9.]*::[0-9.]*\)/, "(400::400)") } \
	  { print } \
	  END { exit doctored == 0 }' $(SDFSIM_SDF)/engine.slow.sdf > $(SDFSIM)/bad/bist-sdf-bad/sdf/engine.slow.sdf \
	  || { echo "bist-sdf-bad: the clock gate of lane 0 was not found"; exit 1; }
	@diff $(SDFSIM_SDF)/engine.slow.sdf $(SDFSIM)/bad/bist-sdf-bad/sdf/engine.slow.sdf | sed -n 's/^> */bist-sdf-bad: /p'
	@if $(SDFSIM_MAKE) bist-sdf-slow SDFSIM_RUNS=$(SDFSIM)/bad/bist-sdf-bad \
	    SDFSIM_SDF=$(SDFSIM)/bad/bist-sdf-bad/sdf > $(SDFSIM)/bad/bist-sdf-bad/make.log 2>&1; then \
	  cat $(SDFSIM)/bad/bist-sdf-bad/make.log; echo "bist-sdf-bad: a lane clock 400 ps late passed"; exit 1; fi; \
	grep -E 'FAIL|MBSTAT|violation' $(SDFSIM)/bad/bist-sdf-bad/make.log; \
	if ! grep -q '^bist-sdf slow: violation: .* at .*\.u_lane0\.' $(SDFSIM)/bad/bist-sdf-bad/make.log \
	    && ! grep -q 'BIST FAIL BIST finished with MBSTAT 0000003f3 ' $(SDFSIM)/bad/bist-sdf-bad/make.log; then \
	  echo "bist-sdf-bad: the run failed, but named neither a violation in lane 0 nor lane 0's six macros"; exit 1; fi; \
	echo "bist-sdf-bad: the late lane clock was refused, as it must be"

# The BIST at the fast corner from random start 1, judged from 0 ns: the
# checks that the start state leaves at time 0 must then fail the run.
sdfsim-start-bad: sdfsim-models $(SDFSIM_SDF)/lane.fast.sdf $(SDFSIM_SDF)/engine.fast.sdf
	@mkdir -p $(SDFSIM)/bad/sdfsim-start-bad
	@if $(SDFSIM_MAKE) bist-sdf-fast SDFSIM_RUNS=$(SDFSIM)/bad/sdfsim-start-bad SDFSIM_START=random:1 \
	    SDFSIM_BIST_EDGE_NS=0 > $(SDFSIM)/bad/sdfsim-start-bad/make.log 2>&1; then \
	  cat $(SDFSIM)/bad/sdfsim-start-bad/make.log; echo "sdfsim-start-bad: checks at time 0 passed when judged from 0 ns"; exit 1; fi; \
	grep -E 'start random|violation' $(SDFSIM)/bad/sdfsim-start-bad/make.log | head -4; \
	if ! grep -q '^bist-sdf fast: start random:1, timing-check violations 0 before the first clock edge at 0 ns, [1-9][0-9]* after it$$' \
	    $(SDFSIM)/bad/sdfsim-start-bad/make.log; then \
	  echo "sdfsim-start-bad: the run failed, but not on its checks after 0 ns"; exit 1; fi; \
	echo "sdfsim-start-bad: the checks after the first edge were refused, as they must be"

.PHONY: sdf sdfsim-models scan-shift-sdf $(SDFSIM_SCAN_RUNS) bist-sdf $(foreach corner,$(SDFSIM_CORNERS),bist-sdf-$(corner)) \
  bist-sdf-bench-fast scan-shift-sdf-bad bist-sdf-bad sdfsim-start-bad

# rst_n in mid-column against the twiddle tables, at both corners. The
# bench loads every twiddle entry, runs one whole column, and then resets
# the engine in each trial's column at a random core cycle and phase.
SDFSIM_RESET_BENCH ?= tests/reset_twiddle_tb.sv
SDFSIM_RESET_EDGE_NS ?= 20.28
SDFSIM_RESET_TRIALS ?= 8
SDFSIM_RESET_OPTIONS ?=
SDFSIM_RESET_RUNS := $(foreach corner,$(SDFSIM_CORNERS),reset-twiddle-sdf-$(corner))

reset-twiddle-sdf: $(SDFSIM_RESET_RUNS)

$(SDFSIM_RESET_RUNS): reset-twiddle-sdf-%: sdfsim-models $(SDFSIM_SDF)/lane.%.sdf $(SDFSIM_SDF)/engine.%.sdf
	@$(call netsim_inputs,$(SDFSIM_LANE)/6_final.v $(SDFSIM_ENGINE)/6_final.v $(SDFSIM_RESET_BENCH))
	@mkdir -p $(SDFSIM_RUNS)/reset_twiddle_$*
	@$(call sdfsim_files,$(SDFSIM_LANE)/6_final.v $(SDFSIM_ENGINE)/6_final.v $(SDFSIM_RESET_BENCH),$(SDFSIM_RUNS)/reset_twiddle_$*/files.f)
	$(call sdfsim_run,reset-twiddle-sdf $*,$(SDFSIM_RUNS)/reset_twiddle_$*,reset_twiddle_tb,+seed=$(SDFSIM_SEED) +trials=$(SDFSIM_RESET_TRIALS) $(SDFSIM_RESET_OPTIONS) $(call sdf_options,$*,reset_twiddle_tb.dut),RESET TWIDDLE PASS,5,$(SDFSIM_RESET_EDGE_NS))
	@grep -E '^(LOAD|COLUMN|TRIAL)' $(SDFSIM_RUNS)/reset_twiddle_$*/run.log

# The same with one bit of a twiddle word inverted right after the first
# trial's snapshot, as LANE:BANK:WORD:BIT (bank 0 is T0). The run must fail
# on that lane, macro and word.
SDFSIM_RESET_FLIP ?= 2:1:77:93
reset_flip_field = $(word $(1),$(subst :, ,$(SDFSIM_RESET_FLIP)))
SDFSIM_RESET_FLIP_NAME = lane $(call reset_flip_field,1) T$(call reset_flip_field,2) word $(call reset_flip_field,3)
SDFSIM_RESET_BAD_RUNS := $(foreach corner,$(SDFSIM_CORNERS),reset-twiddle-sdf-bad-$(corner))

reset-twiddle-sdf-bad: $(SDFSIM_RESET_BAD_RUNS)

$(SDFSIM_RESET_BAD_RUNS): reset-twiddle-sdf-bad-%:
	@mkdir -p $(SDFSIM_RUNS)/bad/reset-twiddle-sdf-bad
	@if $(SDFSIM_MAKE) reset-twiddle-sdf-$* SDFSIM_RUNS=$(SDFSIM_RUNS)/bad/reset-twiddle-sdf-bad \
	    SDFSIM_RESET_OPTIONS=+flip=$(SDFSIM_RESET_FLIP) > $(SDFSIM_RUNS)/bad/reset-twiddle-sdf-bad/make.$*.log 2>&1; then \
	  cat $(SDFSIM_RUNS)/bad/reset-twiddle-sdf-bad/make.$*.log; echo "reset-twiddle-sdf-bad $*: a flipped twiddle bit passed"; exit 1; fi; \
	grep -E '^(FLIP|CHANGED|RESET TWIDDLE FAIL)' $(SDFSIM_RUNS)/bad/reset-twiddle-sdf-bad/reset_twiddle_$*/run.log; \
	if ! grep -q '^RESET TWIDDLE FAIL trial 1: $(SDFSIM_RESET_FLIP_NAME) changed across rst_n, 1 word in all' \
	    $(SDFSIM_RUNS)/bad/reset-twiddle-sdf-bad/reset_twiddle_$*/run.log; then \
	  echo "reset-twiddle-sdf-bad $*: the run failed, but not on $(SDFSIM_RESET_FLIP_NAME) alone"; exit 1; fi; \
	echo "reset-twiddle-sdf-bad $*: the flipped bit in $(SDFSIM_RESET_FLIP_NAME) was refused, as it must be"

.PHONY: reset-twiddle-sdf $(SDFSIM_RESET_RUNS) reset-twiddle-sdf-bad $(SDFSIM_RESET_BAD_RUNS)

# Whole columns of both fixed cases at both corners, after one reset: coset
# alone, then with the subspace twiddles three subspace columns back to
# back, each load beside the unload of the column before. The bench gives
# random input gaps, random out_ready low cycles and one long stretch of it
# in each column. The stretch in the first subspace column (4,000 cycles)
# covers the point where the next column could start round 0, which must
# then wait for the unload. Every output word, STALLS and COLUMNS are
# compared.
SDFSIM_COLUMN_BENCH ?= tests/column_sdf_tb.sv
SDFSIM_COLUMN_CASES ?= tests/cases
SDFSIM_COLUMN_EDGE_NS ?= 20.28
SDFSIM_COLUMN_OPTIONS ?=
SDFSIM_COLUMN_FILES = $(foreach case,coset subspace,$(foreach kind,twiddle input output,$(SDFSIM_COLUMN_CASES)/$(case)_$(kind).hex))
SDFSIM_COLUMN_RUNS := $(foreach corner,$(SDFSIM_CORNERS),column-sdf-$(corner))

column-sdf: $(SDFSIM_COLUMN_RUNS)

$(SDFSIM_COLUMN_RUNS): column-sdf-%: sdfsim-models $(SDFSIM_SDF)/lane.%.sdf $(SDFSIM_SDF)/engine.%.sdf
	@$(call netsim_inputs,$(SDFSIM_LANE)/6_final.v $(SDFSIM_ENGINE)/6_final.v $(SDFSIM_COLUMN_BENCH) $(SDFSIM_COLUMN_FILES))
	@mkdir -p $(SDFSIM_RUNS)/column_$*
	@$(call sdfsim_files,$(SDFSIM_LANE)/6_final.v $(SDFSIM_ENGINE)/6_final.v $(SDFSIM_COLUMN_BENCH),$(SDFSIM_RUNS)/column_$*/files.f)
	$(call sdfsim_run,column-sdf $*,$(SDFSIM_RUNS)/column_$*,column_sdf_tb,+seed=$(SDFSIM_SEED) +cases=$(SDFSIM_COLUMN_CASES) $(SDFSIM_COLUMN_OPTIONS) $(call sdf_options,$*,column_sdf_tb.dut),COLUMN SDF PASS,5,$(SDFSIM_COLUMN_EDGE_NS))
	@grep -E '^(LOAD|CASE|STRETCH|ROUND0)' $(SDFSIM_RUNS)/column_$*/run.log

# Two bad runs at the fast corner. The first inverts one bit of one
# expected output word, as CASE:BEAT:BIT (bits 0 to 127 hold element 2m of
# beat m), and must fail on that beat. The second cuts the long stretch to
# 2,000 cycles, which ends before the third column reaches round 0, and must
# fail as not holding round 0 back.
SDFSIM_COLUMN_FLIP ?= coset:300:77
column_flip_field = $(word $(1),$(subst :, ,$(SDFSIM_COLUMN_FLIP)))
SDFSIM_COLUMN_FLIP_NAME = $(call column_flip_field,1) beat $(call column_flip_field,2)
SDFSIM_COLUMN_SHORT_WAIT ?= 2000
SDFSIM_COLUMN_BAD = $(SDFSIM_RUNS)/bad/column-sdf-bad

column-sdf-bad:
	@mkdir -p $(SDFSIM_COLUMN_BAD)/flip $(SDFSIM_COLUMN_BAD)/wait
	@if $(SDFSIM_MAKE) column-sdf-fast SDFSIM_CORNERS=fast SDFSIM_RUNS=$(SDFSIM_COLUMN_BAD)/flip \
	    SDFSIM_COLUMN_OPTIONS=+flip=$(SDFSIM_COLUMN_FLIP) > $(SDFSIM_COLUMN_BAD)/flip/make.log 2>&1; then \
	  cat $(SDFSIM_COLUMN_BAD)/flip/make.log; echo "column-sdf-bad: a flipped output bit passed"; exit 1; fi; \
	grep -E '^(FLIP|LOAD|CASE|COLUMN SDF FAIL)' $(SDFSIM_COLUMN_BAD)/flip/column_fast/run.log; \
	grep -E '^column-sdf fast: ' $(SDFSIM_COLUMN_BAD)/flip/make.log; \
	if ! grep -q '^COLUMN SDF FAIL $(SDFSIM_COLUMN_FLIP_NAME) ' $(SDFSIM_COLUMN_BAD)/flip/column_fast/run.log; then \
	  echo "column-sdf-bad: the run failed, but not on $(SDFSIM_COLUMN_FLIP_NAME)"; exit 1; fi; \
	echo "column-sdf-bad: the flipped bit in $(SDFSIM_COLUMN_FLIP_NAME) was refused, as it must be"
	@if $(SDFSIM_MAKE) column-sdf-fast SDFSIM_CORNERS=fast SDFSIM_RUNS=$(SDFSIM_COLUMN_BAD)/wait \
	    SDFSIM_COLUMN_OPTIONS=+wait_cycles=$(SDFSIM_COLUMN_SHORT_WAIT) > $(SDFSIM_COLUMN_BAD)/wait/make.log 2>&1; then \
	  cat $(SDFSIM_COLUMN_BAD)/wait/make.log; echo "column-sdf-bad: a stretch of $(SDFSIM_COLUMN_SHORT_WAIT) cycles passed"; exit 1; fi; \
	grep -E '^(LOAD|CASE|COLUMN SDF FAIL)' $(SDFSIM_COLUMN_BAD)/wait/column_fast/run.log; \
	grep -E '^column-sdf fast: ' $(SDFSIM_COLUMN_BAD)/wait/make.log; \
	if ! grep -q '^COLUMN SDF FAIL round 0 of subspace, column 3 was not held back: .* before subspace, column 3 could reach round 0' \
	    $(SDFSIM_COLUMN_BAD)/wait/column_fast/run.log; then \
	  echo "column-sdf-bad: the run failed, but not on the short stretch"; exit 1; fi; \
	echo "column-sdf-bad: the stretch of $(SDFSIM_COLUMN_SHORT_WAIT) cycles was refused, as it must be"

.PHONY: column-sdf $(SDFSIM_COLUMN_RUNS) column-sdf-bad
