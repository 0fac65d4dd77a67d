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

# OpenROAD-flow-scripts, with the cells it may use. The platform sets DONT_USE_CELLS itself, so ours goes on
# the command line: DFFHQx4 and DFFLQx4 have no scan twin, and clock gates come from the RTL alone.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* ICG*_ASAP7_75t_*
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        WORK_HOME=$(FLOW_WORK) SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place check-floorplan check-floorplan-bad FORCE

synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.def
place: $(BUILD)/place.def $(BUILD)/place_timing.txt

# Content of each stage's inputs
INPUTS_synth = $(RTL_FILES) tools/synth.tcl tools/flow.mk constraints/bdof_func.sdc
INPUTS_floorplan = $(NETLIST) constraints/bdof_func.sdc flow/config.mk flow/floorplan.tcl flow/pins.tcl \
                   flow/pdn.tcl flow/scan_swap.tcl tools/flow.mk
INPUTS_place = $(STAMPS)/floorplan.sum flow/config.mk flow/report_place.tcl

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@test -n "$(strip $(INPUTS_$*))" && sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# Synthesis
$(STAMPS)/synth.sum: $(RTL_FILES)
$(NETLIST): $(STAMPS)/synth.sum
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or empty"; exit 1; }
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_COMMAND) $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1
	tail -n 4 $(SYNTH_DIR)/synth.log

# Floorplan: the flow starts from the netlist and the functional constraints.
$(STAMPS)/floorplan.sum: $(NETLIST)
$(BUILD)/floorplan.def: $(STAMPS)/floorplan.sum
	rm -rf $(FLOW_WORK)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/bdof_func.sdc $(RESULTS)/1_2_yosys.sdc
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

# Floorplan targets against the placed design, and the same check seen to fail on a bad case
check-floorplan: $(BUILD)/place.def
	python3 scripts/check_floorplan.py --def $(BUILD)/place.def --config flow/config.mk

check-floorplan-bad:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --config tests/cases/floorplan_bad.mk
