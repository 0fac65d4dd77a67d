# Hand-off views of each revision for chip integration, and the check of the views against their layout

# Revisions
HANDOFF_REVISIONS := base eco148 eco152
HANDOFF_RESULTS_base := build/bdof/flow/results/asap7/bdof/base
HANDOFF_PERIOD_base := 704.2
HANDOFF_RESULTS_eco148 := build/eco148/flow/results/asap7/bdof/eco148
HANDOFF_PERIOD_eco148 := 675.7
HANDOFF_RESULTS_eco152 := build/eco152/flow/results/asap7/bdof/eco152
HANDOFF_PERIOD_eco152 := 657.9

HANDOFF_REVISION ?= base
HANDOFF_RESULTS := $(HANDOFF_RESULTS_$(HANDOFF_REVISION))
ifeq ($(HANDOFF_RESULTS),)
$(error unknown revision $(HANDOFF_REVISION), not one of $(HANDOFF_REVISIONS))
endif
HANDOFF_PERIOD := $(HANDOFF_PERIOD_$(HANDOFF_REVISION))
HANDOFF_DIR := build/handoff/$(HANDOFF_REVISION)
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CHECK := $(HANDOFF_DIR)/check
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 4
HANDOFF_PNR = $(PNR_COMMAND) -threads $(HANDOFF_THREADS)

HANDOFF_LAYOUT_VIEWS := bdof.lef bdof.v bdof_physical.v $(foreach corner,$(HANDOFF_CORNERS),bdof_$(corner).spef)
HANDOFF_VIEWS := bdof.odb bdof.gds $(HANDOFF_LAYOUT_VIEWS) $(foreach corner,$(HANDOFF_CORNERS),bdof_$(corner).lib) \
                 $(foreach mode,$(HANDOFF_MODES),bdof_$(mode).sdc)

.PHONY: handoff handoff-views $(addprefix handoff-,$(HANDOFF_REVISIONS)) \
        check-views check-views-revision check-views-bad $(addprefix check-views-,$(HANDOFF_REVISIONS))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-views HANDOFF_REVISION=$*

handoff-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_VIEWS) > SHA256SUMS
	cd $(HANDOFF_DIR) && ls -l $(HANDOFF_VIEWS)

# Routed database and merged GDS, as the flow left them
$(HANDOFF_DIR)/bdof.odb: $(HANDOFF_RESULTS)/6_final.odb
	@mkdir -p $(HANDOFF_WORK)
	cp $< $@

$(HANDOFF_DIR)/bdof.gds: $(HANDOFF_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Abstract, netlists and parasitics
$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LAYOUT_VIEWS)) &: $(HANDOFF_DIR)/bdof.odb flow/handoff_layout.tcl
	HANDOFF_DATABASE=$(HANDOFF_DIR)/bdof.odb HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(HANDOFF_PNR) flow/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/layout.log; exit 1; }

# Timing views, one session a corner
$(HANDOFF_DIR)/bdof_%.lib: $(HANDOFF_DIR)/bdof_%.spef $(HANDOFF_DIR)/bdof.odb flow/handoff_liberty.tcl flow/corner_libraries.tcl \
                           constraints/bdof_func.sdc
	CLK_PERIOD_PS=$(HANDOFF_PERIOD) HANDOFF_CORNER=$* HANDOFF_WORK=$(HANDOFF_WORK) \
	HANDOFF_DATABASE=$(HANDOFF_DIR)/bdof.odb HANDOFF_SPEF=$< HANDOFF_LIBERTY=$@ \
	  $(HANDOFF_PNR) flow/handoff_liberty.tcl > $(HANDOFF_WORK)/liberty_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/liberty_$*.log; exit 1; }
	grep -E '^worst slack' $(HANDOFF_WORK)/liberty_$*.log | sed 's/^/$*: /'

# Constraints of each mode at the revision's period
$(HANDOFF_DIR)/bdof_%.sdc: constraints/bdof_%.sdc $(HANDOFF_DIR)/bdof_ss.spef $(HANDOFF_DIR)/bdof.odb \
                           flow/handoff_sdc.tcl flow/corner_libraries.tcl
	CLK_PERIOD_PS=$(HANDOFF_PERIOD) HANDOFF_MODE=$* HANDOFF_DATABASE=$(HANDOFF_DIR)/bdof.odb \
	HANDOFF_SPEF=$(HANDOFF_DIR)/bdof_ss.spef HANDOFF_SDC=$@ \
	  $(HANDOFF_PNR) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }

# Views against their layout
# Each corner's port timing comes from the routed database and its parasitics, under the constraints that
# the view was written from.
$(HANDOFF_CHECK)/port_timing_%.tsv: $(HANDOFF_DIR)/bdof_%.lib scripts/view_port_timing.tcl flow/corner_libraries.tcl
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DATABASE=$(HANDOFF_DIR)/bdof.odb VIEW_SPEF=$(HANDOFF_DIR)/bdof_$*.spef \
	VIEW_SDC=$(HANDOFF_WORK)/liberty_$*.sdc VIEW_TIMING=$@ \
	  $(HANDOFF_PNR) scripts/view_port_timing.tcl > $(HANDOFF_CHECK)/port_timing_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_CHECK)/port_timing_$*.log; exit 1; }

VIEW_CHECK_CORNERS = $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_DIR)/bdof_$(corner).lib \
                                                                $(HANDOFF_CHECK)/port_timing_$(corner).tsv)

check-views: $(addprefix check-views-,$(HANDOFF_REVISIONS))

$(addprefix check-views-,$(HANDOFF_REVISIONS)): check-views-%:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views-revision HANDOFF_REVISION=$*

check-views-revision: $(HANDOFF_DIR)/bdof.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/port_timing_$(corner).tsv)
	python3 scripts/check_views.py --lef $(HANDOFF_DIR)/bdof.lef --def $(HANDOFF_RESULTS)/6_final.def \
	  $(VIEW_CHECK_CORNERS)

# A moved pin and a changed setup arc, each in a small view of its own, must each fail the check.
check-views-bad: $(HANDOFF_DIR)/bdof.lef $(HANDOFF_CHECK)/port_timing_ss.tsv
	bash scripts/expect_failure.sh $(HANDOFF_CHECK)/bad_pin.log '^FAIL pin cmd_valid: ' \
	  python3 scripts/check_views.py --lef tests/cases/views_moved_pin.lef --def $(HANDOFF_RESULTS)/6_final.def \
	  --corner ss $(HANDOFF_DIR)/bdof_ss.lib $(HANDOFF_CHECK)/port_timing_ss.tsv
	bash scripts/expect_failure.sh $(HANDOFF_CHECK)/bad_arc.log '^FAIL ss cmd_valid setup rise: ' \
	  python3 scripts/check_views.py --lef $(HANDOFF_DIR)/bdof.lef --def $(HANDOFF_RESULTS)/6_final.def \
	  --corner ss tests/cases/views_changed_arc.lib $(HANDOFF_CHECK)/port_timing_ss.tsv
