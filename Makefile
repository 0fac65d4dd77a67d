# Cinnamon-BDOF build
# A stage runs again when the content of its inputs changes, not their dates.

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
include tools/flow.mk

BUILD ?= build/bdof
SYNTH_DIR := $(BUILD)/synth
STAMPS := $(BUILD)/stamps
FLOW_WORK := $(CURDIR)/$(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/asap7/bdof/base
NETLIST := $(SYNTH_DIR)/bdof.v

# RTL as design.json lists it; the register file's own model is for simulation only.
RTL_FILES ?= $(filter-out %_model.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))

# Revisions A and B of the RTL. The layouts and the timing rounds are built from revision A, and the
# functional round lays revision B on them. rtl/ holds revision C, and copies of it are patched back, revision B
# from rtl/ and revision A from revision B, so that an exported tree without history rebuilds every layout.
# Revision B's files must match their committed digests.
REVISION_B_DIR := build/revision_b
REVISION_B_FILES := $(addprefix $(REVISION_B_DIR)/,$(RTL_FILES))

$(REVISION_B_DIR)/files.txt: $(RTL_FILES) eco/revision_b.patch eco/revision_b_rtl.sha256
	rm -rf $(REVISION_B_DIR)
	mkdir -p $(REVISION_B_DIR)
	cp --parents $(RTL_FILES) $(REVISION_B_DIR)
	patch -s -p1 -d $(REVISION_B_DIR) < eco/revision_b.patch
	cd $(REVISION_B_DIR) && sha256sum --quiet --strict -c $(CURDIR)/eco/revision_b_rtl.sha256
	printf '%s\n' $(REVISION_B_FILES) > $@

$(REVISION_B_FILES): $(REVISION_B_DIR)/files.txt

REVISION_A_DIR := build/revision_a
REVISION_A_FILES := $(addprefix $(REVISION_A_DIR)/,$(RTL_FILES))

$(REVISION_A_DIR)/files.txt: $(REVISION_B_DIR)/files.txt eco/revision_a.patch
	rm -rf $(REVISION_A_DIR)
	mkdir -p $(REVISION_A_DIR)
	cp -r $(REVISION_B_DIR)/rtl $(REVISION_A_DIR)/rtl
	patch -s -p1 -d $(REVISION_A_DIR) < eco/revision_a.patch
	printf '%s\n' $(REVISION_A_FILES) > $@

$(REVISION_A_FILES): $(REVISION_A_DIR)/files.txt

# OpenROAD-flow-scripts, with the cells it may use. The platform sets DONT_USE_CELLS itself, so ours goes on
# the command line: DFFHQx4 and DFFLQx4 have no scan twin, and clock gates come from the RTL alone.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* ICG*_ASAP7_75t_*
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        WORK_HOME=$(FLOW_WORK) SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
        SCAN_CHAIN_MAP=$(CURDIR)/$(BUILD)/scan_chains.txt

.PHONY: synth floorplan place cts groute route final check-floorplan check-floorplan-bad FORCE

synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.def
place: $(BUILD)/place.def $(BUILD)/place_timing.txt
cts: $(BUILD)/cts.def
groute: $(BUILD)/groute.txt
route: $(BUILD)/route.def
final: $(BUILD)/final.def $(BUILD)/layout.png

# Content of each stage's inputs
INPUTS_synth = $(REVISION_A_FILES) tools/synth.tcl tools/flow.mk constraints/bdof_impl.sdc constraints/bdof_func.sdc constraints/bdof_synth.sdc
INPUTS_floorplan = $(NETLIST) constraints/bdof_impl.sdc constraints/bdof_func.sdc flow/config.mk flow/floorplan.tcl flow/pins.tcl \
                   flow/pdn.tcl flow/scan_swap.tcl tools/flow.mk
INPUTS_place = $(STAMPS)/floorplan.sum flow/config.mk flow/report_place.tcl flow/scan_stitch.tcl
INPUTS_cts = $(BUILD)/place.def flow/config.mk flow/cts.tcl flow/cts_post.tcl constraints/bdof_impl.sdc constraints/bdof_func.sdc \
             tools/flow.mk tools/repair.tcl
INPUTS_groute = $(BUILD)/cts.def flow/config.mk flow/groute.tcl flow/groute_post.tcl tools/repair.tcl
INPUTS_route = $(BUILD)/groute.def $(BUILD)/groute.txt flow/config.mk flow/route_gate.tcl
INPUTS_final = $(BUILD)/route.def flow/config.mk flow/final.tcl

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@test -n "$(strip $(INPUTS_$*))" && sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# Synthesis
$(STAMPS)/synth.sum: $(REVISION_A_FILES)
$(NETLIST): $(STAMPS)/synth.sum
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or empty"; exit 1; }
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_COMMAND) $(SYNTH_DIR) $(REVISION_A_FILES) > $(SYNTH_DIR)/synth.log 2>&1
	tail -n 4 $(SYNTH_DIR)/synth.log

# Floorplan: the flow starts from the netlist and the functional constraints.
$(STAMPS)/floorplan.sum: $(NETLIST)
$(BUILD)/floorplan.def: $(STAMPS)/floorplan.sum
	rm -rf $(FLOW_WORK) $(STAMPS)/place.sum $(STAMPS)/cts.sum $(STAMPS)/groute.sum $(STAMPS)/route.sum $(STAMPS)/final.sum
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/bdof_impl.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	$(FLOW) 2_floorplan.odb.def
	cp $(RESULTS)/2_floorplan.odb.def $@

# Placement
$(STAMPS)/place.sum: $(BUILD)/floorplan.def
$(BUILD)/place.def: $(STAMPS)/place.sum
	rm -f $(RESULTS)/3_*
	$(FLOW) do-place
	$(FLOW) 3_place.odb.def
	cp $(RESULTS)/3_place.odb.def $@

# Timing of the placed design at both revisions' periods
$(BUILD)/place_timing.txt: $(BUILD)/place.def
	for period in 704.2 675.7; do \
	  CLK_PERIOD_PS=$$period STAGE_ODB=$(RESULTS)/3_place.odb REPORT=$(BUILD)/place_timing_$$period.txt \
	    $(PNR_COMMAND) flow/report_place.tcl > $(BUILD)/place_timing_$$period.log 2>&1; \
	done
	cat $(BUILD)/place_timing_704.2.txt $(BUILD)/place_timing_675.7.txt > $@

# Clock tree, with the timing repair that follows it
REPORTS := $(FLOW_WORK)/reports/asap7/bdof/base
LOGS := $(FLOW_WORK)/logs/asap7/bdof/base
$(STAMPS)/cts.sum: $(BUILD)/place.def
$(BUILD)/cts.def: $(STAMPS)/cts.sum
	rm -f $(RESULTS)/4_*
	$(FLOW) do-cts
	$(FLOW) 4_cts.odb.def
	cp $(RESULTS)/4_cts.odb.def $@
	cp $(REPORTS)/4_clock_tree.txt $(BUILD)/cts_report.txt
	cat $(BUILD)/cts_report.txt

# Global route and its repairs. The router stops on overflow, and the summary gates detailed routing.
$(STAMPS)/groute.sum: $(BUILD)/cts.def
$(BUILD)/groute.txt: $(STAMPS)/groute.sum
	rm -f $(RESULTS)/5_1_* $(REPORTS)/congestion*.rpt
	$(FLOW) do-5_1_grt
	$(FLOW) 5_1_grt.odb.def
	cp $(RESULTS)/5_1_grt.odb.def $(BUILD)/groute.def
	cp $(REPORTS)/5_1_grt_timing.txt $@
	cat $@
$(BUILD)/groute.def: $(BUILD)/groute.txt

# Detailed route, antenna check and fill cells, once global routing is close enough
ROUTE_SETUP_MISS_PS ?= 25
ROUTE_HOLD_MISS_PS ?= 5
$(STAMPS)/route.sum: $(BUILD)/groute.txt
$(BUILD)/route.def: $(STAMPS)/route.sum
	tclsh flow/route_gate.tcl $(BUILD)/groute.txt $(ROUTE_SETUP_MISS_PS) $(ROUTE_HOLD_MISS_PS)
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route*
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(FLOW) 5_route.odb.def
	cp $(RESULTS)/5_route.odb.def $@

# Final report and the merged GDS
$(STAMPS)/final.sum: $(BUILD)/route.def
$(BUILD)/final.def: $(STAMPS)/final.sum
	rm -f $(RESULTS)/6_*
	$(FLOW) do-finish
	$(FLOW) do-gds
	cp $(RESULTS)/6_final.def $@

# Layout picture for the README
OPENROAD ?= openroad
$(BUILD)/layout.png: $(BUILD)/final.def flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/final.def IMAGE=$@ $(OPENROAD) -exit -no_splash flow/layout_image.tcl \
	  > $(BUILD)/layout_image.log 2>&1

# Floorplan targets against the placed design, and the same check seen to fail on a bad case
check-floorplan: $(BUILD)/place.def
	python3 scripts/check_floorplan.py --def $(BUILD)/place.def --config flow/config.mk

check-floorplan-bad:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --config tests/cases/floorplan_bad.mk

# Sign-off's early checks (constraints, taps) on the placed design
.PHONY: early docs docs-bad ci
early: $(BUILD)/place.def
	signoff run signoff/bdof.toml --early $(BUILD)/place.def --out build/signoff/early

# Every documentation page parses and its links and named files exist, and the same check fails on a broken
# page and on a README with a missing link target
docs:
	/usr/bin/python3 scripts/check_docs.py

docs-bad:
	! /usr/bin/python3 scripts/check_docs.py tests/cases/broken_page.rst
	bash scripts/expect_failure.sh build/docs/broken_link.log 'link to a missing file: \.\./\.\./runs/release-9\.9\.rst' \
	  /usr/bin/python3 scripts/check_docs.py tests/cases/broken_link.md

# The checks that CI runs on every landing
ci:
	bash scripts/ci.sh

# The whole sign-off of the three grades: revision A's layouts to GDS and their digests, the functional and reset rounds on
# each, then the sign-off command on each, the shift-mode slack of scan_en, the project's own checks and the
# hand-off views. The base's and eco152's sign-off runs go side by side with six processes each, which peaked
# at 40 GB in use, and eco148's follows alone: four runs beside the own checks needed more than the machine's
# 47 GB, and two were killed. Every part runs even when an earlier one fails. SIGNOFF_ARGS=--release sets the
# release bars. SIGNOFF_JOBS changes only how long a run takes.
.PHONY: signoff signoff-base signoff-eco148 signoff-eco152 own-checks
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 6
signoff:
	built=0; signed=0; \
	$(MAKE) -k final eco148 eco152 check-revision-a functional reset reset-synth || built=$$?; \
	$(MAKE) -k -j 2 signoff-base signoff-eco152 || signed=$$?; \
	$(MAKE) -k signoff-eco148 scan-en-slack own-checks handoff || signed=$$?; \
	test $$built -eq 0 -a $$signed -eq 0

signoff-base: reset-base reset-synth
	signoff run signoff/bdof.toml -j $(SIGNOFF_JOBS) --out build/signoff/bdof $(SIGNOFF_ARGS)

signoff-eco148: reset-eco148 reset-synth
	signoff run signoff/bdof_eco148.toml -j $(SIGNOFF_JOBS) --out build/signoff/bdof_eco148 $(SIGNOFF_ARGS)

signoff-eco152: reset-eco152 reset-synth
	signoff run signoff/bdof_eco152.toml -j $(SIGNOFF_JOBS) --out build/signoff/bdof_eco152 $(SIGNOFF_ARGS)

# Shift-mode slack of the paths from scan_en, setup and hold at every corner of each revision, timed with the
# parasitics that the revision's sign-off run extracted. The same script under the functional constraints,
# which hold scan_en low, finds no such path and must fail.
.PHONY: scan-en-slack
SCAN_EN_SIGNOFF_base := build/signoff/bdof
SCAN_EN_SIGNOFF_eco148 := build/signoff/bdof_eco148
SCAN_EN_SIGNOFF_eco152 := build/signoff/bdof_eco152
SCAN_EN_DIR := build/scan_en
scan-en-slack:
	@mkdir -p $(SCAN_EN_DIR)
	rm -f $(SCAN_EN_DIR)/summary.txt
	for revision in base eco148 eco152; do \
	  for corner in SS TT FF; do \
	    case $$revision in base) results=$(HANDOFF_RESULTS_base); period=$(HANDOFF_PERIOD_base); \
	      spef=$(SCAN_EN_SIGNOFF_base);; eco148) results=$(HANDOFF_RESULTS_eco148); \
	      period=$(HANDOFF_PERIOD_eco148); spef=$(SCAN_EN_SIGNOFF_eco148);; eco152) \
	      results=$(HANDOFF_RESULTS_eco152); period=$(HANDOFF_PERIOD_eco152); spef=$(SCAN_EN_SIGNOFF_eco152);; esac; \
	    SLACK_CORNER=$$corner SLACK_DATABASE=$$results/6_final.odb SLACK_SPEF=$$spef/parasitics/$$corner.spef \
	    SLACK_SDC=constraints/bdof_shift.sdc CLK_PERIOD_PS=$$period \
	      $(PNR_COMMAND) scripts/scan_en_slack.tcl > $(SCAN_EN_DIR)/$${revision}_$$corner.log 2>&1 \
	      || { tail -n 20 $(SCAN_EN_DIR)/$${revision}_$$corner.log; exit 1; }; \
	    grep '^SCAN_EN ' $(SCAN_EN_DIR)/$${revision}_$$corner.log | sed "s/^/$$revision $$corner /" \
	      >> $(SCAN_EN_DIR)/summary.txt; \
	  done; \
	done
	cat $(SCAN_EN_DIR)/summary.txt
	SLACK_CORNER=SS SLACK_DATABASE=$(HANDOFF_RESULTS_base)/6_final.odb \
	SLACK_SPEF=$(SCAN_EN_SIGNOFF_base)/parasitics/SS.spef SLACK_SDC=constraints/bdof_func.sdc \
	CLK_PERIOD_PS=$(HANDOFF_PERIOD_base) bash scripts/expect_failure.sh $(SCAN_EN_DIR)/bad.log \
	  'no timed path starts at scan_en' $(PNR_COMMAND) scripts/scan_en_slack.tcl | tail -n 2

own-checks: final eco148 eco152 functional reset
	$(MAKE) -k equiv equiv-eco148 equiv-eco152 xcheck probes probes-bad checks checks-bad checks-eco148 \
	  checks-eco148-bad checks-eco152 check-revision-a-bad equiv-functional-base equiv-functional-eco148 \
	  equiv-functional-eco152 checks-functional-bad equiv-reset-base equiv-reset-eco148 equiv-reset-eco152 \
	  checks-reset-base checks-reset-eco148 checks-reset-eco152 check-views check-views-bad handoff-correlate-all \
	  handoff-correlate-bad

# The 1.48 GHz revision
include eco/eco148.mk

# The 1.52 GHz revision
include eco/eco152.mk

# Revision B on every grade
include eco/functional.mk

# Revision C on every grade
include eco/reset.mk

# Placement picture for the README
include images.mk

# Hand-off views of both revisions and their check
include handoff.mk

# Equivalence of the last netlist against the RTL
include tools/equiv.mk

# Testbench runs, the four-state reset check and the layout checks
include tools/sim.mk
include checks.mk
