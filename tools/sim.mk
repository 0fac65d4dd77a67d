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

# White-box checks bound into the block: the latency from the correlation array's last row to the motion
# store, the solver's own latency and the clock gates in idle stretches. The reset probe, bound into the
# bench, forces bridge and synchronizer state in three runs. Sign-off builds the bench from design.json
# alone, so these files are compiled only here.
PROBES_DIR ?= build/probes
PROBES_FILES := tb/bdof_corr_probe.sv tb/bdof_solver_probe.sv tb/bdof_gate_probe.sv tb/bdof_reset_probe.sv
PROBES_FILELIST := $(PROBES_DIR)/probes.f
PROBES_VERILATOR := $(PROBES_DIR)/verilator/bdof_tb
PROBES_MUTANT := tests/cases/solver_gate_stuck.patch
PROBES_MUTANT_DIR := $(PROBES_DIR)/solver_gate_stuck

.PHONY: probes probes-verilator probes-bad

$(PROBES_FILELIST): design.json $(SIM_MODELS) $(SIM_BENCH) $(SIM_RTL) $(PROBES_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) $(PROBES_FILES)) > $@

# Runs in which the reset probe acts, each with the start of its result line
PROBES_RESET_reset_min := power-up request
PROBES_RESET_regs := power-up request
PROBES_RESET_reset_core := core reset skew

# A run passes when the bench passes and every check prints its result. $(1) is the log, $(2) the run.
define probes_run_report
@grep -qx 'BENCH PASS' $(1) || { tail -n 20 $(1); exit 1; }
@grep -q '^corr to motion latency: ' $(1) || { echo "$(2): the corr to motion latency check printed no result"; exit 1; }
@grep -q '^solver latency: ' $(1) || { echo "$(2): the solver latency check printed no result"; exit 1; }
@grep -q '^clock gates: ' $(1) || { echo "$(2): the clock gate check printed no result"; exit 1; }
$(if $(PROBES_RESET_$(2)),@grep -q '^$(PROBES_RESET_$(2)): ' $(1) || { echo "$(2): the $(PROBES_RESET_$(2)) check printed no result"; exit 1; })
@grep -E '^(corr to motion latency|solver latency|clock gates|power-up request|core reset skew): ' $(1) | sed 's/^/$(2): /'
@grep -E '^FIGURE (corr_to_motion|solver)_latency_max' $(1) || true
endef

# Over all runs, both latencies were measured on some subblock and every gate was seen in an idle stretch
define probes_summary
@cat $(1) | awk '/^FIGURE corr_to_motion_latency_max / { runs++; if ($$3 > largest) largest = $$3 } \
  END { if (runs == 0) { print "no run measured a subblock from its last row"; exit 1 } \
        print "corr to motion latency: largest " largest " cycles over " runs " runs with subblocks" }'
@cat $(1) | awk '/^FIGURE solver_latency_max / { runs++; if ($$3 > largest) largest = $$3 } \
  END { if (runs == 0) { print "no run measured a subblock"; exit 1 } \
        print "solver latency: largest " largest " cycles over " runs " runs with subblocks" }'
@cat $(1) | awk '/^clock gate u_/ { gate = substr($$3, 1, length($$3) - 1); stretches[gate] += $$8 } \
  END { for (gate in stretches) if (stretches[gate] == 0) { print "clock gate " gate " was in no idle stretch"; missing = 1 } \
        if (length(stretches) == 0) { print "no clock gate reported"; exit 1 } \
        if (!missing) print "clock gates: all " length(stretches) " closed in idle stretches"; exit missing }'
endef

# Poppy, four states
probes-%: $(PROBES_FILELIST)
	@mkdir -p $(PROBES_DIR)/logs
	poppy sim -f $(PROBES_FILELIST) --top bdof_tb --seed 1 --threads $(SIM_THREADS) $(POPPY_ARGS_$*) \
	  $(SIM_ARGS_$*) +period_ns=$(SIM_PERIOD_NS) > $(PROBES_DIR)/logs/$*.log 2>&1 \
	  || { grep -A 1 '^ERROR' $(PROBES_DIR)/logs/$*.log | head -n 20; tail -n 5 $(PROBES_DIR)/logs/$*.log; exit 1; }
	$(call probes_run_report,$(PROBES_DIR)/logs/$*.log,$*)

probes: $(addprefix probes-,$(SIM_RUNS))
	$(call probes_summary,$(addprefix $(PROBES_DIR)/logs/,$(addsuffix .log,$(SIM_RUNS))))

# Verilator, built as sign-off builds the bench. It stops at the first $error.
$(PROBES_VERILATOR): $(PROBES_FILELIST)
	rm -rf $(PROBES_DIR)/verilator
	verilator --binary --timing -Wno-fatal -j $(SIM_THREADS) --top-module bdof_tb \
	  -f $(PROBES_FILELIST) --Mdir $(PROBES_DIR)/verilator -o bdof_tb > $(PROBES_DIR)/verilator.log 2>&1 \
	  || { tail -n 30 $(PROBES_DIR)/verilator.log; exit 1; }

probes-verilator-%: $(PROBES_VERILATOR)
	@mkdir -p $(PROBES_DIR)/logs
	$(PROBES_VERILATOR) $(SIM_ARGS_$*) $(VERILATOR_ARGS_$*) +period_ns=$(SIM_PERIOD_NS) \
	  > $(PROBES_DIR)/logs/verilator-$*.log 2>&1 || { tail -n 20 $(PROBES_DIR)/logs/verilator-$*.log; exit 1; }
	$(call probes_run_report,$(PROBES_DIR)/logs/verilator-$*.log,$*)

probes-verilator: $(addprefix probes-verilator-,$(SIM_RUNS))
	$(call probes_summary,$(addprefix $(PROBES_DIR)/logs/verilator-,$(addsuffix .log,$(SIM_RUNS))))

# Bad cases: the solver's gate held open on a patched copy of the RTL, and on the real RTL the solver
# check held to 8 cycles and the corr to motion check to 12. Every run must fail with the check's own
# message.
$(PROBES_MUTANT_DIR)/probes.f: $(PROBES_MUTANT) $(PROBES_FILELIST)
	rm -rf $(PROBES_MUTANT_DIR)
	mkdir -p $(PROBES_MUTANT_DIR)
	cp --parents $(SIM_RTL) $(PROBES_MUTANT_DIR)
	patch -p1 -d $(PROBES_MUTANT_DIR) < $(PROBES_MUTANT)
	printf '%s\n' $(abspath $(SIM_MODELS) $(addprefix $(PROBES_MUTANT_DIR)/,$(SIM_RTL)) $(SIM_BENCH) $(PROBES_FILES)) > $@

probes-bad: $(PROBES_MUTANT_DIR)/probes.f $(PROBES_FILELIST)
	bash scripts/expect_failure.sh $(PROBES_DIR)/bad/solver_gate_stuck.log \
	  '^ERROR: .* clock gate u_solver\.u_clock_gate open 32 cycles into an idle stretch' \
	  poppy sim -f $(PROBES_MUTANT_DIR)/probes.f --top bdof_tb --seed 1 --threads $(SIM_THREADS) --stop-after-errors 1 \
	  $(SIM_ARGS_workload) +period_ns=$(SIM_PERIOD_NS)
	bash scripts/expect_failure.sh $(PROBES_DIR)/bad/solver_latency_limit.log \
	  '^ERROR: .* solver latency: subblock [0-9]+ of half [01] not stored within 8 cycles' \
	  poppy sim -f $(PROBES_FILELIST) --top bdof_tb --seed 1 --threads $(SIM_THREADS) --stop-after-errors 1 \
	  $(SIM_ARGS_workload) +solver_latency_limit=8 +period_ns=$(SIM_PERIOD_NS)
	bash scripts/expect_failure.sh $(PROBES_DIR)/bad/corr_to_motion_latency_limit.log \
	  '^ERROR: .* corr to motion latency: subblock [0-9]+ of half [01] not stored within 12 cycles of its last row' \
	  poppy sim -f $(PROBES_FILELIST) --top bdof_tb --seed 1 --threads $(SIM_THREADS) --stop-after-errors 1 \
	  $(SIM_ARGS_workload) +corr_to_motion_latency_limit=12 +period_ns=$(SIM_PERIOD_NS)

# Bad cases of the reset probe: each of its checks must fail with its own message on the RTL in
# build/revision_b
REVISION_B_RTL ?= $(addprefix build/revision_b/,$(SIM_RTL))
PROBES_REVISION_B := $(PROBES_DIR)/revision_b/probes.f

$(PROBES_REVISION_B): $(REVISION_B_RTL) $(SIM_MODELS) $(SIM_BENCH) $(PROBES_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $(SIM_MODELS) $(REVISION_B_RTL) $(SIM_BENCH) $(PROBES_FILES)) > $@

probes-bad: probes-bad-revision-b

.PHONY: probes-bad-revision-b

probes-bad-revision-b: $(PROBES_REVISION_B)
	bash scripts/expect_failure.sh $(PROBES_DIR)/bad/power_up_request_a.log \
	  '^ERROR: .* power-up request: case A, LAMBDA read [0-9a-f]+ after the resets' \
	  poppy sim -f $(PROBES_REVISION_B) --top bdof_tb --seed 1 --threads $(SIM_THREADS) --stop-after-errors 1 \
	  $(POPPY_ARGS_reset_min) $(SIM_ARGS_reset_min) +period_ns=$(SIM_PERIOD_NS)
	bash scripts/expect_failure.sh $(PROBES_DIR)/bad/power_up_request_b.log \
	  '^ERROR: .* power-up request: case B, LAMBDA read [0-9a-f]+ after the resets' \
	  poppy sim -f $(PROBES_REVISION_B) --top bdof_tb --seed 1 --threads $(SIM_THREADS) --stop-after-errors 1 \
	  $(SIM_ARGS_regs) +period_ns=$(SIM_PERIOD_NS)
	bash scripts/expect_failure.sh $(PROBES_DIR)/bad/core_reset_skew.log \
	  '^ERROR: .* core reset skew: (cmd|fetch_ref0) handshake at an edge with the core still in reset' \
	  poppy sim -f $(PROBES_REVISION_B) --top bdof_tb --seed 1 --threads $(SIM_THREADS) --stop-after-errors 1 \
	  $(SIM_ARGS_reset_core) +period_ns=$(SIM_PERIOD_NS)
