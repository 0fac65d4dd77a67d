# eco148: the 1.48 GHz revision, made by timing ECO rounds on a copy of the routed base

ECO_BUILD ?= build/eco148
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_WORK := $(CURDIR)/$(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_WORK)/results/asap7/bdof/eco148
ECO_PERIOD_PS := 675.7
ECO_SETUP_MARGIN_PS ?= 3
ECO_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
            WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco148 SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) \
            DONT_USE_CELLS='$(FLOW_DONT_USE)'
BASE_ODB := $(RESULTS)/6_final.odb
ECO_ROUNDS := 1

.PHONY: eco148 eco148-lists

eco148: $(ECO_BUILD)/final.def $(ECO_BUILD)/design.json

# The design description at the revision's core clock, for its sign-off
$(ECO_BUILD)/design.json: design.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  [clock.update(period_ns=round($(ECO_PERIOD_PS) / 1000, 4), target_ns=round($(ECO_PERIOD_PS) / 1000, 4)) \
	   for clock in design["clocks"] if clock["port"] == "clk"]; json.dump(design, sys.stdout, indent=2)' > $@

# Rounds
# Each round lays its committed change list on the previous round's routed database and routes what changed.
INPUTS_eco148_1 = $(BUILD)/final.def eco/apply.tcl eco/eco148_round1.changes
$(ECO_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@test -n "$(strip $(INPUTS_$*))" && sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(ECO_STAMPS)/eco148_1.sum: $(BUILD)/final.def
$(ECO_BUILD)/round1.odb: $(ECO_STAMPS)/eco148_1.sum
	@mkdir -p $(ECO_BUILD)
	CLK_PERIOD_PS=$(ECO_PERIOD_PS) ECO_IN_ODB=$(abspath $(BASE_ODB)) \
	ECO_CHANGES=$(abspath eco/eco148_round1.changes) ECO_DRC_REPORT=$(abspath $(ECO_BUILD)/round1_drc.rpt) \
	ECO_OUT_ODB=$(abspath $@) ECO_OUT_SDC=$(abspath $(ECO_BUILD)/round1.sdc) \
	  $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/apply.tcl RUN_LOG_NAME_STEM=round1 > $(ECO_BUILD)/round1.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/round1.log; exit 1; }
	grep -E '^changes |^changed cells moved|^nets routed again' $(ECO_BUILD)/round1.log
	grep 'Number of violations' $(ECO_BUILD)/round1.log | tail -n 1

# Final report and the merged GDS of the last round
$(ECO_BUILD)/final.def: $(ECO_BUILD)/round$(ECO_ROUNDS).odb
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS)
	cp $< $(ECO_RESULTS)/5_route.odb
	cp $(ECO_BUILD)/round$(ECO_ROUNDS).sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW) do-finish
	$(ECO_FLOW) do-gds
	cp $(ECO_RESULTS)/6_final.def $@

# Change lists
# Run by hand: round 0 is the sign-off's slack check of the routed base at the revision's period, and each
# generator reads the parasitics that it extracted, times the database and writes the list that its round lays.
.PHONY: eco148-round0
ROUND0_OUT := build/signoff/eco148-round0
eco148-round0: $(BUILD)/final.def $(ECO_BUILD)/design.json
	signoff run signoff/bdof_eco148_round0.toml --only slack -j 8 --out $(ROUND0_OUT) || true
	test -f $(ROUND0_OUT)/parasitics/SS.spef -a -f $(ROUND0_OUT)/parasitics/FF.spef

eco148-lists: eco148-round0
	@mkdir -p $(ECO_BUILD)/lists
	CLK_PERIOD_PS=$(ECO_PERIOD_PS) ECO_IN_ODB=$(abspath $(BASE_ODB)) ECO_SIGNOFF_PARASITICS=$(abspath $(ROUND0_OUT))/parasitics \
	ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_CHANGES=$(abspath eco/eco148_round1.changes) \
	  $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco148_round1.tcl RUN_LOG_NAME_STEM=lists1 \
	  > $(ECO_BUILD)/lists/round1.log 2>&1 || { tail -n 30 $(ECO_BUILD)/lists/round1.log; exit 1; }
	grep -E '^worst slack|^tns|^added|miss' $(ECO_BUILD)/lists/round1.log

# Own checks of the revision
# The ECO layout against the base (footprint, clock tree, macros and grid), and every layout check of the base
# run again on the ECO layout.
.PHONY: checks-eco148 checks-eco148-bad check-eco148 check-eco148-bad
BASE_DEF := $(RESULTS)/6_final.def
ECO_DEF := $(ECO_RESULTS)/6_final.def

check-eco148:
	python3 scripts/check_eco.py --base $(BASE_DEF) --eco $(ECO_DEF)

check-eco148-bad:
	for pattern in '^FAIL ECO footprint 10.00%' '^FAIL clock tree: 3 changes' '^FAIL macros and power grid: 2 changes'; do \
	  bash scripts/expect_failure.sh build/checks-eco148/bad/eco.log "$$pattern" \
	    python3 scripts/check_eco.py --base tests/cases/eco_base.def --eco tests/cases/eco_bad.def; \
	done

checks-eco148: check-eco148
	$(MAKE) --no-print-directory checks CHECKS_DIR=build/checks-eco148 CHECKS_RESULTS=$(ECO_RESULTS) \
	  SCAN_MAP=$(BUILD)/scan_chains.txt SCAN_ORDER=$(BUILD)/scan_chains_order.tsv \
	  FLOORPLAN_DEF=$(RESULTS)/2_floorplan.odb.def SYNTH_NETLIST_FOR_CHECKS=$(RESULTS)/1_2_yosys.v

checks-eco148-bad: check-eco148-bad
