# eco152: the 1.52 GHz revision, made by timing ECO rounds on eco148's routed layout. The rounds are written,
# laid and signed off at 657.9 ps.

ECO152_BUILD := build/eco152
ECO152_STAMPS := $(ECO152_BUILD)/stamps
ECO152_WORK := $(CURDIR)/$(ECO152_BUILD)/flow
ECO152_RESULTS := $(ECO152_WORK)/results/asap7/bdof/eco152
ECO152_TARGET_PS := 657.9
ECO152_START_ODB := $(ECO_RESULTS)/6_final.odb
ECO152_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
               WORK_HOME=$(ECO152_WORK) FLOW_VARIANT=eco152 SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) \
               DONT_USE_CELLS='$(FLOW_DONT_USE)'

ECO152_ROUNDS := 6
ECO152_LAST := $(ECO152_BUILD)/round$(ECO152_ROUNDS).odb

.PHONY: eco152 eco152-round0 eco152-paths

eco152: $(ECO152_BUILD)/final.def $(ECO152_BUILD)/design.json

# The design description at the revision's core clock, for its sign-off and the rounds' slack checks
$(ECO152_BUILD)/design.json: design.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  [clock.update(period_ns=round($(ECO152_TARGET_PS) / 1000, 4), target_ns=round($(ECO152_TARGET_PS) / 1000, 4)) \
	   for clock in design["clocks"] if clock["port"] == "clk"]; json.dump(design, sys.stdout, indent=2)' > $@

# Rounds
# Each round lays its committed change list on the routed database of the round before, eco148's for the
# first, and routes what changed.
ECO152_IN_ODB_1 := $(ECO152_START_ODB)
ECO152_IN_ODB_2 := $(ECO152_BUILD)/round1.odb
ECO152_IN_ODB_3 := $(ECO152_BUILD)/round2.odb
ECO152_IN_ODB_4 := $(ECO152_BUILD)/round3.odb
ECO152_IN_ODB_5 := $(ECO152_BUILD)/round4.odb
# Round 6 starts from round 3 again: round 4 is not kept and round 5 was not laid.
ECO152_IN_ODB_6 := $(ECO152_BUILD)/round3.odb
ECO152_IN_ODB_7 := $(ECO152_BUILD)/round6.odb
INPUTS_eco152_1 = $(ECO_BUILD)/final.def eco/apply.tcl eco/eco152_round1.changes
INPUTS_eco152_2 = $(ECO152_STAMPS)/eco152_1.sum eco/apply.tcl eco/eco152_round2.changes
INPUTS_eco152_3 = $(ECO152_STAMPS)/eco152_2.sum eco/apply.tcl eco/eco152_round3.changes
INPUTS_eco152_4 = $(ECO152_STAMPS)/eco152_3.sum eco/apply.tcl eco/eco152_round4.changes
INPUTS_eco152_5 = $(ECO152_STAMPS)/eco152_4.sum eco/apply.tcl eco/eco152_round5.changes
INPUTS_eco152_6 = $(ECO152_STAMPS)/eco152_3.sum eco/apply.tcl eco/eco152_round6.changes
INPUTS_eco152_7 = $(ECO152_STAMPS)/eco152_6.sum eco/apply.tcl eco/eco152_round7.changes
$(ECO152_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@test -n "$(strip $(INPUTS_$*))" && sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(ECO152_STAMPS)/eco152_1.sum: $(ECO_BUILD)/final.def
$(ECO152_STAMPS)/eco152_2.sum: $(ECO152_BUILD)/round1.odb
$(ECO152_STAMPS)/eco152_3.sum: $(ECO152_BUILD)/round2.odb
$(ECO152_STAMPS)/eco152_4.sum: $(ECO152_BUILD)/round3.odb
$(ECO152_STAMPS)/eco152_5.sum: $(ECO152_BUILD)/round4.odb
$(ECO152_STAMPS)/eco152_6.sum: $(ECO152_BUILD)/round3.odb
$(ECO152_STAMPS)/eco152_7.sum: $(ECO152_BUILD)/round6.odb
$(ECO152_BUILD)/round%.odb: $(ECO152_STAMPS)/eco152_%.sum
	@mkdir -p $(ECO152_BUILD)
	CLK_PERIOD_PS=$(ECO152_TARGET_PS) ECO_IN_ODB=$(abspath $(ECO152_IN_ODB_$*)) \
	ECO_CHANGES=$(abspath eco/eco152_round$*.changes) ECO_DRC_REPORT=$(abspath $(ECO152_BUILD)/round$*_drc.rpt) \
	ECO_OUT_ODB=$(abspath $@) ECO_OUT_SDC=$(abspath $(ECO152_BUILD)/round$*.sdc) \
	  $(ECO152_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/apply.tcl RUN_LOG_NAME_STEM=round$* > $(ECO152_BUILD)/round$*.log 2>&1 \
	  || { tail -n 30 $(ECO152_BUILD)/round$*.log; exit 1; }
	grep -E '^changes |^changed cells moved|^nets routed again' $(ECO152_BUILD)/round$*.log
	grep 'Number of violations' $(ECO152_BUILD)/round$*.log | tail -n 1

# Final report and the merged GDS of the last round
INPUTS_eco152_final = $(ECO152_STAMPS)/eco152_$(ECO152_ROUNDS).sum
$(ECO152_STAMPS)/eco152_final.sum: $(ECO152_LAST)
$(ECO152_BUILD)/final.def: $(ECO152_STAMPS)/eco152_final.sum
	rm -rf $(ECO152_WORK)
	mkdir -p $(ECO152_RESULTS)
	cp $(ECO152_LAST) $(ECO152_RESULTS)/5_route.odb
	cp $(ECO152_BUILD)/round$(ECO152_ROUNDS).sdc $(ECO152_RESULTS)/5_route.sdc
	$(ECO152_FLOW) do-finish
	$(ECO152_FLOW) do-gds
	cp $(ECO152_RESULTS)/6_final.def $@

# Round 0
# Run by hand: sign-off's slack check of eco148's layout at the new period, and the failing paths with their
# cells, timed with the parasitics that it extracted.
ECO152_ROUND0 := build/signoff/eco152-round0
eco152-round0: eco148 $(ECO152_BUILD)/design.json
	signoff run signoff/bdof_eco152_round0.toml --only slack -j 8 --out $(ECO152_ROUND0) || true
	test -f $(ECO152_ROUND0)/parasitics/SS.spef -a -f $(ECO152_ROUND0)/parasitics/FF.spef

# Failing paths of a database: ECO152_PATHS_ODB, timed with the parasitics in ECO152_PATHS_SPEF
ECO152_PATHS_ODB ?= $(abspath $(ECO152_START_ODB))
ECO152_PATHS_SPEF ?= $(abspath $(ECO152_ROUND0))/parasitics
ECO152_PATHS_OUT ?= $(ECO152_BUILD)/lists/round0_paths.tsv
eco152-paths:
	@mkdir -p $(ECO152_BUILD)/lists
	CLK_PERIOD_PS=$(ECO152_TARGET_PS) ECO_IN_ODB=$(ECO152_PATHS_ODB) ECO_SIGNOFF_PARASITICS=$(ECO152_PATHS_SPEF) \
	ECO_PATHS=$(abspath $(ECO152_PATHS_OUT)) \
	  $(ECO152_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/paths.tcl RUN_LOG_NAME_STEM=paths \
	  > $(ECO152_BUILD)/lists/paths.log 2>&1 || { tail -n 30 $(ECO152_BUILD)/lists/paths.log; exit 1; }
	python3 scripts/eco_paths.py $(ECO152_PATHS_OUT)

# Change lists
# Run by hand. Each generator times the database that its round starts from, with the parasitics that
# sign-off extracted from it, and writes the list that the round lays.
ECO152_SETUP_MARGIN_PS ?= 3
ECO152_LIST_ODB_1 := $(abspath $(ECO152_START_ODB))
ECO152_LIST_SPEF_1 := $(abspath $(ECO152_ROUND0))/parasitics
ECO152_LIST_ODB_2 := $(abspath $(ECO152_BUILD))/round1.odb
ECO152_LIST_SPEF_2 := $(abspath build/signoff/eco152-r1)/parasitics
ECO152_LIST_ODB_3 := $(abspath $(ECO152_BUILD))/round2.odb
ECO152_LIST_SPEF_3 := $(abspath build/signoff/eco152-r2)/parasitics
ECO152_LIST_ODB_4 := $(abspath $(ECO152_BUILD))/round3.odb
ECO152_LIST_SPEF_4 := $(abspath build/signoff/eco152-r3)/parasitics
ECO152_LIST_ODB_5 := $(abspath $(ECO152_BUILD))/round4.odb
ECO152_LIST_SPEF_5 := $(abspath build/signoff/eco152-r4)/parasitics
ECO152_LIST_ODB_6 := $(abspath $(ECO152_BUILD))/round3.odb
ECO152_LIST_SPEF_6 := $(abspath build/signoff/eco152-t0)/parasitics
ECO152_LIST_ODB_7 := $(abspath $(ECO152_BUILD))/round6.odb
ECO152_LIST_SPEF_7 := $(abspath build/signoff/eco152-r6)/parasitics

eco152-list-%:
	@mkdir -p $(ECO152_BUILD)/lists
	CLK_PERIOD_PS=$(ECO152_TARGET_PS) ECO_IN_ODB=$(ECO152_LIST_ODB_$*) ECO_SIGNOFF_PARASITICS=$(ECO152_LIST_SPEF_$*) \
	ECO_SETUP_MARGIN_PS=$(ECO152_SETUP_MARGIN_PS) ECO_CHANGES=$(abspath eco/eco152_round$*.changes) \
	  $(ECO152_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco152_round$*.tcl RUN_LOG_NAME_STEM=lists$* \
	  > $(ECO152_BUILD)/lists/round$*.log 2>&1 || { tail -n 30 $(ECO152_BUILD)/lists/round$*.log; exit 1; }
	grep -E '^worst slack|^tns|^added|^slower' $(ECO152_BUILD)/lists/round$*.log

# Own checks of the revision
# The layout against the base, so the footprint counts eco148's round too, and every layout check of the base
# run again on it.
.PHONY: check-eco152 checks-eco152
ECO152_DEF := $(ECO152_RESULTS)/6_final.def

check-eco152:
	python3 scripts/check_eco.py --base $(BASE_DEF) --eco $(ECO152_DEF)

checks-eco152: check-eco152
	$(MAKE) --no-print-directory checks CHECKS_DIR=build/checks-eco152 CHECKS_RESULTS=$(ECO152_RESULTS) \
	  SCAN_MAP=$(BUILD)/scan_chains.txt SCAN_ORDER=$(BUILD)/scan_chains_order.tsv \
	  FLOORPLAN_DEF=$(RESULTS)/2_floorplan.odb.def SYNTH_NETLIST_FOR_CHECKS=$(RESULTS)/1_2_yosys.v

# Each round's layout and netlist, with its footprint, SLVT share and equivalence, for the round records
.PHONY: eco152-round-%
$(ECO152_BUILD)/round%.def $(ECO152_BUILD)/round%.v &: $(ECO152_BUILD)/round%.odb eco/round_views.tcl
	ECO_IN_ODB=$(abspath $<) ECO_OUT_DEF=$(abspath $(ECO152_BUILD)/round$*.def) \
	ECO_OUT_NETLIST=$(abspath $(ECO152_BUILD)/round$*.v) \
	  $(ECO152_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/round_views.tcl RUN_LOG_NAME_STEM=views$* \
	  > $(ECO152_BUILD)/round$*_views.log 2>&1 || { tail -n 20 $(ECO152_BUILD)/round$*_views.log; exit 1; }

eco152-round-%: $(ECO152_BUILD)/round%.def $(ECO152_BUILD)/equiv_round%.txt
	python3 scripts/check_eco.py --base $(BASE_DEF) --eco $(ECO152_BUILD)/round$*.def || true
	python3 scripts/check_vt.py $(ECO152_BUILD)/round$*.def || true
	cat $(ECO152_BUILD)/equiv_round$*.txt
