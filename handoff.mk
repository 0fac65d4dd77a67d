# Hand-off views of each revision for chip integration, and the checks of the views against their layout and
# against sign-off

# Revisions: netlist revision C on each grade, as its reset round leaves it
HANDOFF_REVISIONS := base eco148 eco152
HANDOFF_RESULTS_base := build/reset/base/flow/results/asap7/bdof/reset
HANDOFF_PERIOD_base := 704.2
HANDOFF_RESULTS_eco148 := build/reset/eco148/flow/results/asap7/bdof/reset
HANDOFF_PERIOD_eco148 := 675.7
HANDOFF_RESULTS_eco152 := build/reset/eco152/flow/results/asap7/bdof/reset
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
OPENROAD ?= openroad
HANDOFF_OPENROAD = $(OPENROAD) -exit -no_splash -no_init

HANDOFF_LAYOUT_VIEWS := bdof.lef bdof.v bdof_physical.v
HANDOFF_SPEF_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),bdof_$(corner).spef)
HANDOFF_SDC_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),bdof_$(mode)_$(corner).sdc))
HANDOFF_VIEWS := bdof.odb bdof.gds $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_SPEF_VIEWS) \
                 $(foreach corner,$(HANDOFF_CORNERS),bdof_$(corner).lib) $(HANDOFF_SDC_VIEWS)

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

# Abstract and netlists
$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LAYOUT_VIEWS)) &: $(HANDOFF_DIR)/bdof.odb flow/handoff_layout.tcl
	HANDOFF_DATABASE=$(HANDOFF_DIR)/bdof.odb HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(HANDOFF_PNR) flow/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/layout.log; exit 1; }

# Parasitics
# OpenROAD extracts them from the DEF as sign-off does, and single-threaded like it. The router's extraction
# is an engine of its own: given sign-off's rules and via resistances, it writes the same file as without
# them, and its parasitics cost the worst setup paths up to 10 ps against sign-off's.
$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SPEF_VIEWS)) &: $(HANDOFF_RESULTS)/6_final.def flow/handoff_spef.tcl flow/corner_libraries.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DEF=$< HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	  $(HANDOFF_OPENROAD) -threads 1 flow/handoff_spef.tcl > $(HANDOFF_WORK)/spef.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/spef.log; exit 1; }

# Timing views, one session a corner
$(HANDOFF_DIR)/bdof_%.lib: $(HANDOFF_DIR)/bdof_%.spef $(HANDOFF_DIR)/bdof.odb flow/handoff_liberty.tcl flow/corner_libraries.tcl \
                           constraints/bdof_func.sdc
	CLK_PERIOD_PS=$(HANDOFF_PERIOD) HANDOFF_CORNER=$* HANDOFF_WORK=$(HANDOFF_WORK) \
	HANDOFF_DATABASE=$(HANDOFF_DIR)/bdof.odb HANDOFF_SPEF=$< HANDOFF_LIBERTY=$@ \
	  $(HANDOFF_PNR) flow/handoff_liberty.tcl > $(HANDOFF_WORK)/liberty_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/liberty_$*.log; exit 1; }
	grep -E '^worst slack' $(HANDOFF_WORK)/liberty_$*.log | sed 's/^/$*: /'

# Constraints of each mode at each corner, at the revision's period
# A file a mode and corner, since the port budgets count from a register that sign-off takes at each corner.
# OpenROAD writes them in a session like sign-off's, with the corner's parasitics read before the constraints.
# The router's session measures the arrivals its own way: it took another register than sign-off at every
# corner of every grade, and the views' port paths then read up to 2.0 ps from sign-off's at TT.
$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDC_VIEWS)): $(HANDOFF_DIR)/bdof_%.sdc: \
                           $(foreach mode,$(HANDOFF_MODES),constraints/bdof_$(mode).sdc) \
                           $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SPEF_VIEWS)) $(HANDOFF_RESULTS)/6_final.def \
                           flow/handoff_sdc.tcl flow/corner_libraries.tcl
	@mkdir -p $(HANDOFF_WORK)
	CLK_PERIOD_PS=$(HANDOFF_PERIOD) HANDOFF_MODE=$(session_mode) HANDOFF_CORNER=$(session_corner) \
	HANDOFF_DEF=$(HANDOFF_RESULTS)/6_final.def HANDOFF_SPEF=$(HANDOFF_DIR)/bdof_$(session_corner).spef HANDOFF_SDC=$@ \
	  $(HANDOFF_OPENROAD) -threads $(HANDOFF_THREADS) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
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

# Views against sign-off
# The views of each mode are timed at each corner in a session of their own, with OpenROAD's timer as
# sign-off times the layout, because the router's timer reads the same parasitics about 1 ps apart from it.
# The worst setup and hold must come within 1 ps of the figures of the sign-off run in HANDOFF_SIGNOFF,
# which must have read the revision's DEF at its period.
HANDOFF_SIGNOFF_base := build/signoff/bdof
HANDOFF_SIGNOFF_eco148 := build/signoff/bdof_eco148
HANDOFF_SIGNOFF_eco152 := build/signoff/bdof_eco152
HANDOFF_SIGNOFF ?= $(HANDOFF_SIGNOFF_$(HANDOFF_REVISION))
# Differences over 1 ps whose cause is understood, each given as --known 'MODE:CORNER:CHECK=cause'
HANDOFF_KNOWN ?=
HANDOFF_SLACK := build/handoff-corr/$(HANDOFF_REVISION)
HANDOFF_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
session_mode = $(word 1,$(subst _, ,$*))
session_corner = $(word 2,$(subst _, ,$*))

.PHONY: handoff-correlate handoff-correlate-bad handoff-correlate-all $(addprefix handoff-correlate-,$(HANDOFF_REVISIONS))

handoff-correlate-all: $(addprefix handoff-correlate-,$(HANDOFF_REVISIONS))

$(addprefix handoff-correlate-,$(HANDOFF_REVISIONS)): handoff-correlate-%:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-correlate HANDOFF_REVISION=$*

$(HANDOFF_SLACK)/slack_%.tsv: $(addprefix $(HANDOFF_DIR)/,bdof.v $(HANDOFF_SPEF_VIEWS) $(HANDOFF_SDC_VIEWS)) \
                              scripts/view_slack.tcl flow/corner_libraries.tcl
	@mkdir -p $(@D)
	VIEW_MODE=$(session_mode) VIEW_CORNER=$(session_corner) VIEW_NETLIST=$(HANDOFF_DIR)/bdof.v \
	VIEW_SDC=$(HANDOFF_DIR)/bdof_$*.sdc VIEW_SPEF=$(HANDOFF_DIR)/bdof_$(session_corner).spef VIEW_SLACK=$@ \
	  $(HANDOFF_OPENROAD) -threads $(HANDOFF_THREADS) scripts/view_slack.tcl > $(HANDOFF_SLACK)/slack_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_SLACK)/slack_$*.log; exit 1; }

handoff-correlate: $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_SLACK)/slack_$(session).tsv)
	@test -f $(HANDOFF_SIGNOFF)/report.json || { echo "no sign-off report in $(HANDOFF_SIGNOFF)"; exit 1; }
	python3 scripts/check_view_slack.py $^ --signoff $(HANDOFF_SIGNOFF)/report.json --layout $(HANDOFF_RESULTS)/6_final.def \
	  --period-ps $(HANDOFF_PERIOD) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) $(HANDOFF_KNOWN) \
	  | tee $(HANDOFF_SLACK)/check.log

# A sign-off figure moved by 2 ps, a run without one of its figures and a garbled line of the views' timing
# must each fail the comparison.
handoff-correlate-bad:
	bash scripts/expect_failure.sh build/handoff-corr/bad_moved.log '^FAIL func tt setup: ' \
	  python3 scripts/check_view_slack.py --signoff tests/cases/view_slack_moved.json tests/cases/view_slack.tsv
	bash scripts/expect_failure.sh build/handoff-corr/bad_missing.log '^FAIL shift ff hold: no figure ' \
	  python3 scripts/check_view_slack.py --signoff tests/cases/view_slack_missing.json tests/cases/view_slack.tsv
	bash scripts/expect_failure.sh build/handoff-corr/bad_line.log 'line not understood' \
	  python3 scripts/check_view_slack.py --signoff tests/cases/view_slack_moved.json tests/cases/view_slack_garbled.tsv
