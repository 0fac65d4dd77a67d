# Layout checks of bdof against the specification's scan, threshold, utilization and clock targets

include tools/checks.mk

export FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= build/checks
CHECKS_BUILD ?= build/bdof
CHECKS_RESULTS ?= $(CHECKS_BUILD)/flow/results/asap7/bdof/base
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

# Layout under check
FINAL_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
FINAL_DEF ?= $(CHECKS_RESULTS)/6_final.def
FINAL_DATABASE ?= $(CHECKS_RESULTS)/6_final.$(CLOCK_REPORT_DATABASE)
FINAL_SPEF ?= $(CHECKS_RESULTS)/6_final.spef
FINAL_SDC ?= $(CHECKS_RESULTS)/6_final.sdc
FLOORPLAN_DEF ?= $(CHECKS_RESULTS)/2_floorplan.odb.def
SYNTH_NETLIST_FOR_CHECKS ?= $(CHECKS_RESULTS)/1_2_yosys.v
SCAN_MAP ?= $(CHECKS_BUILD)/scan_chains.txt
SCAN_ORDER ?= $(CHECKS_BUILD)/scan_chains_order.tsv

.PHONY: checks checks-bad check-scan check-scan-bad check-vt check-vt-bad check-utilization check-utilization-bad \
        check-clock check-clock-bad check-clock-slew check-clock-slew-bad

checks: check-scan check-vt check-utilization check-clock check-clock-slew
checks-bad: check-scan-bad check-vt-bad check-utilization-bad check-clock-bad check-clock-slew-bad

# Scan shift through all 16 chains of the final netlist
check-scan:
	bash scripts/scan_shift.sh $(FINAL_NETLIST) $(SCAN_MAP) $(SCAN_ORDER) $(CHECKS_DIR)/scan $(SCAN_SIM_COMMAND)

# The real chain map with chain 7 given the other polarity, so the check must fail there
check-scan-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	awk -F'\t' 'BEGIN {OFS = FS} $$1 == "7" {$$6 = ($$6 == "inverting") ? "non-inverting" : "inverting"} {print}' \
	  $(SCAN_MAP) > $(CHECKS_DIR)/bad/scan_chains_bad.txt
	bash scripts/expect_failure.sh $(CHECKS_DIR)/bad/scan.log '^FAIL chain 7 ' \
	  bash scripts/scan_shift.sh $(FINAL_NETLIST) $(CHECKS_DIR)/bad/scan_chains_bad.txt - $(CHECKS_DIR)/bad/scan \
	  $(SCAN_SIM_COMMAND)

# SLVT share of the standard cells
check-vt:
	python3 scripts/check_vt.py $(FINAL_DEF)

check-vt-bad:
	bash scripts/expect_failure.sh $(CHECKS_DIR)/bad/vt.log '^FAIL SLVT share 40.0%' \
	  python3 scripts/check_vt.py tests/cases/vt_bad.def

# Starting and placed utilization
UTILIZATION_LEF := --lef $(addprefix $(PLATFORM_LEF)/asap7sc7p5t_28_,L_1x_220121a.lef SL_1x_220121a.lef R_1x_220121a.lef) \
                   --macro-lef $(PLATFORM_LEF)/fakeregfile_64x64.lef

check-utilization:
	python3 scripts/check_utilization.py --floorplan $(FLOORPLAN_DEF) --final $(FINAL_DEF) \
	  --synthesis $(SYNTH_NETLIST_FOR_CHECKS) $(UTILIZATION_LEF)

check-utilization-bad:
	bash scripts/expect_failure.sh $(CHECKS_DIR)/bad/utilization.log '^FAIL starting utilization 35.5%' \
	  python3 scripts/check_utilization.py --floorplan tests/cases/utilization_bad.def \
	  --final tests/cases/utilization_bad.def $(UTILIZATION_LEF)

# Skew and insertion delay of clk at the slow and fast corners
check-clock:
	bash scripts/clock_report.sh $(FINAL_DATABASE) $(FINAL_SPEF) $(FINAL_SDC) $(CHECKS_DIR)/clock $(CLOCK_REPORT_COMMAND)

# The final layout against a 300 ps clock, whose 5% is under the tree's skew
check-clock-bad:
	bash scripts/expect_failure.sh $(CHECKS_DIR)/bad/clock.log '^FAIL slow: register skew' \
	  bash scripts/clock_report.sh $(FINAL_DATABASE) $(FINAL_SPEF) tests/cases/clock_short_period.sdc \
	  $(CHECKS_DIR)/bad/clock $(CLOCK_REPORT_COMMAND)

# Clock-pin slew, measured only where the constraints limit clock-path slew
check-clock-slew:
	python3 scripts/check_clock_slew.py constraints/*.sdc

check-clock-slew-bad:
	bash scripts/expect_failure.sh $(CHECKS_DIR)/bad/clock_slew.log '^FAIL clock-path slew limit' \
	  python3 scripts/check_clock_slew.py tests/cases/clock_slew_limit.sdc
