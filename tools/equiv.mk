# Equivalence of a placed netlist with the RTL, by eqcheck

EQUIV_TOOL ?= eqcheck
REF_TOOL ?= gatesyn
EQUIV_BUDGET_S ?= 900
EQUIV_THREADS ?= 4

# scan: shift held off, and the outputs that the RTL ties low taken off both sides
EQUIV_CONSTANTS ?= scan_en: 0
EQUIV_REMOVED_PORT ?= scan_out

design_clocks = $(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' designs/$(1).json)
equiv_empty :=
equiv_comma := ,
quoted_list = $(subst '$(equiv_empty) ','$(equiv_comma) ',$(strip $(foreach item,$(1),'$(item)')))

# equivalence TOP, DATABASE, STAGES, FOLDER
# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the real folder with every input copied one folder below.
define equivalence
	@rm -rf $(4)
	@mkdir -p $(4)/in
	@test -f $(2) || { echo "equivalence: no database $(2)"; exit 1; }
	@test -d $(3) || { echo "equivalence: no synthesis stages in $(3)"; exit 1; }
	@EQUIV_DB=$(2) EQUIV_NETLIST=$(4)/$(1).v EQUIV_CHECKED_NETLIST=$(4)/in/net.v EQUIV_REMOVE_PORTS='$(EQUIV_REMOVED_PORT)*' \
	  $(LAYOUT_TOOL) -no_init -no_splash -threads $(EQUIV_THREADS) -exit tools/equiv/netlist.tcl > $(4)/netlist.log 2>&1 \
	  || { tail -20 $(4)/netlist.log; exit 1; }
	@$(REF_TOOL) ref --top $(1) $(foreach lib,$(SLOW_LIBS) $(MACRO_SLOW_LIBS),--lib $(lib)) \
	  --remove-port $(EQUIV_REMOVED_PORT) --findings $(4)/ref.findings -o $(4)/in/ref.v \
	  $(call design_files,$(1)) > $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; exit 1; }
	@cp -rL $(3) $(4)/in/stages
	@sed -e "s|@TOP@|$(1)|g" -e "s|@LIBERTY@|$(call quoted_list,$(SLOW_LIBS) $(MACRO_SLOW_LIBS))|" \
	  -e "s|@CLOCKS@|$(call quoted_list,$(call design_clocks,$(1)))|" \
	  -e "s|@CONTROL_RULE@|$(if $(word 2,$(call design_clocks,$(1))),control_rule: off)|" \
	  -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "/^$$/d" \
	  tools/equiv/job.yaml > $(4)/job.yaml
	@cd "$$(readlink -f $(4))" && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E 'Verdict|error' run.log | tail -3; \
	  if [ $$status -ne 0 ]; then echo "equivalence: $(EQUIV_TOOL) ended with exit $$status, see $(4)/run.log"; exit 1; fi; }
endef

# The demonstration swaps one XOR for an XNOR in a copy of the checked
# netlist and must see the proof fail.
define equivalence_bad
	@test -f $(1)/in/net.v || { echo "equivalence: no checked netlist in $(1), run the check first"; exit 1; }
	@rm -rf $(2)
	@mkdir -p $(2)
	@cp -rL $(1)/in $(1)/job.yaml $(2)/
	@sed -i '0,/^ XOR2x\([0-9p]*\)_ASAP7_75t_\([LRS]*\) /s// XNOR2x\1_ASAP7_75t_\2 /' $(2)/in/net.v
	@! cmp -s $(1)/in/net.v $(2)/in/net.v || { echo "equivalence: no XOR to swap in the netlist"; exit 1; }
	@diff $(1)/in/net.v $(2)/in/net.v | head -4 || true
	@cd "$$(readlink -f $(2))" && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E 'Verdict' run.log | tail -1; \
	  if [ $$status -eq 1 ]; then echo "equivalence: the doctored netlist fails, as it must"; \
	  else echo "equivalence: exit $$status on a doctored netlist, where 1 (not equivalent) was due"; exit 1; fi; }
endef
