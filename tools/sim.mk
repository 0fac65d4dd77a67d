# Testbench runs in Poppy, and in Verilator the way sign-off builds the bench

SIM_DIR ?= build/sim
SIM_THREADS ?= 4
SIM_PERIOD_NS ?= 0.7042

SIM_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SIM_MODELS ?= rtl/fakeregfile_64x64_model.sv tb/icg_cell_model.sv tb/inv_cell_model.sv tb/ao22_cell_model.sv
SIM_BENCH ?= model/bdof_model_pkg.sv tb/bdof_stim_pkg.sv tb/bdof_tb.sv

# Runs: name and plusargs. The reset_min run starts from a random state.
SIM_RUNS := workload modes motion_store regs reset_core reset_csr reset_pt reset_min reset_sweep random1 random2 test_mode
SIM_ARGS_workload := +test=workload
SIM_ARGS_modes := +test=modes +seed=1
SIM_ARGS_motion_store := +test=motion_store +seed=1
SIM_ARGS_regs := +test=regs +seed=1
SIM_ARGS_reset_core := +test=reset_core +seed=1
SIM_ARGS_reset_csr := +test=reset_csr +seed=1
SIM_ARGS_reset_pt := +test=reset_pt +seed=1
SIM_ARGS_reset_min := +test=reset_min +seed=3
SIM_ARGS_reset_sweep := +test=reset_sweep +seed=1
SIM_ARGS_random1 := +test=random +seed=1
SIM_ARGS_random2 := +test=random +seed=2
SIM_ARGS_test_mode := +test=test_mode +seed=1

# Random start state: Poppy runs the block in two states from seed 3, Verilator fills it from seed 3
POPPY_ARGS_reset_min := --two-state=random:3 --two-state-module bdof
VERILATOR_ARGS_reset_min := +verilator+rand+reset+2 +verilator+seed+3

SIM_FILELIST := $(SIM_DIR)/bench.f
VERILATOR_BENCH := $(SIM_DIR)/verilator/bdof_tb

# Run targets are patterns, so only the groups are phony (make skips pattern rules for phony targets)
.PHONY: sim sim-verilator

$(SIM_FILELIST): design.json $(SIM_MODELS) $(SIM_BENCH) $(SIM_RTL)
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)) > $@

# Poppy, four states
sim-%: $(SIM_FILELIST)
	@mkdir -p $(SIM_DIR)/logs
	poppy sim -f $(SIM_FILELIST) --top bdof_tb --seed 1 --threads $(SIM_THREADS) $(POPPY_ARGS_$*) \
	  $(SIM_ARGS_$*) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/logs/$*.log 2>&1 || { tail -n 20 $(SIM_DIR)/logs/$*.log; exit 1; }
	@tail -n 1 $(SIM_DIR)/logs/$*.log | grep -qx 'BENCH PASS' || { tail -n 20 $(SIM_DIR)/logs/$*.log; exit 1; }
	@grep '^FIGURE' $(SIM_DIR)/logs/$*.log || true
	@echo "$*: BENCH PASS"

sim: $(addprefix sim-,$(SIM_RUNS))

# Verilator, as sign-off builds and runs the bench (warnings do not stop the build)
$(VERILATOR_BENCH): $(SIM_FILELIST)
	rm -rf $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal -j $(SIM_THREADS) --top-module bdof_tb \
	  -f $(SIM_FILELIST) --Mdir $(SIM_DIR)/verilator -o bdof_tb > $(SIM_DIR)/verilator.log 2>&1 \
	  || { tail -n 30 $(SIM_DIR)/verilator.log; exit 1; }

sim-verilator-%: $(VERILATOR_BENCH)
	@mkdir -p $(SIM_DIR)/logs
	$(VERILATOR_BENCH) $(SIM_ARGS_$*) $(VERILATOR_ARGS_$*) +period_ns=$(SIM_PERIOD_NS) \
	  > $(SIM_DIR)/logs/verilator-$*.log 2>&1 || { tail -n 20 $(SIM_DIR)/logs/verilator-$*.log; exit 1; }
	@grep -v '^- ' $(SIM_DIR)/logs/verilator-$*.log | grep -v '^$$' | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { tail -n 20 $(SIM_DIR)/logs/verilator-$*.log; exit 1; }
	@grep '^FIGURE' $(SIM_DIR)/logs/verilator-$*.log || true
	@echo "$*: BENCH PASS"

sim-verilator: $(addprefix sim-verilator-,$(SIM_RUNS))

# Four-state reset check: every case starts from an unknown state. XCHECK_ARGS takes extra plusargs,
# such as +skip=core, which leaves rst_n high and must make the check fail.
XCHECK_CASES := core csr pt all
XCHECK_ARGS ?=
XCHECK_FILELIST := $(SIM_DIR)/xcheck.f

.PHONY: xcheck

$(XCHECK_FILELIST): design.json $(SIM_MODELS) $(SIM_RTL) tb/bdof_xcheck_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $(SIM_MODELS) $(SIM_RTL) tb/bdof_xcheck_tb.sv) > $@

xcheck: $(XCHECK_FILELIST)
	@mkdir -p $(SIM_DIR)/xcheck
	@passed=0; failed=0; \
	for reset in $(XCHECK_CASES); do \
	  log=$(SIM_DIR)/xcheck/$$reset.log; \
	  poppy sim -f $(XCHECK_FILELIST) --top bdof_xcheck_tb --seed 1 --threads $(SIM_THREADS) \
	    +resets=$$reset $(XCHECK_ARGS) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 && status=0 || status=$$?; \
	  result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	  if [ -z "$$result" ]; then \
	    echo "$$reset: no result, exit $$status"; tail -n 10 $$log; failed=$$((failed + 1)); continue; \
	  fi; \
	  grep '^FAIL' $$log | head -n 10 || true; \
	  echo "$$reset: $$result"; \
	  passed=$$((passed + $${result%% passed*})); \
	  case_failed=$$(echo "$$result" | sed 's/.*, \([0-9]*\) failed/\1/'); \
	  if [ $$status -ne 0 ] && [ $$case_failed -eq 0 ]; then case_failed=1; fi; \
	  failed=$$((failed + case_failed)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
