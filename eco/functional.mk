# Functional round: revision B's re-interpolation counter laid on each grade's routed layout of revision A,
# followed by that grade's timing repair

FUNCTIONAL_GRADES := base eco148 eco152
FUNCTIONAL_BUILD := build/functional
FUNCTIONAL_PATCH := $(FUNCTIONAL_BUILD)/patch/patch.v
# The patch is built for a period well under the shortest grade's, because the tapped nets arrive late.
FUNCTIONAL_PATCH_PERIOD_PS := 450

FUNCTIONAL_START_base := $(RESULTS)
FUNCTIONAL_START_eco148 := $(ECO_RESULTS)
FUNCTIONAL_START_eco152 := $(ECO152_RESULTS)
FUNCTIONAL_PERIOD_base := 704.2
FUNCTIONAL_PERIOD_eco148 := $(ECO_PERIOD_PS)
FUNCTIONAL_PERIOD_eco152 := $(ECO152_TARGET_PS)
FUNCTIONAL_LAYOUT_base := $(BUILD)/final.def
FUNCTIONAL_LAYOUT_eco148 := $(ECO_BUILD)/final.def
FUNCTIONAL_LAYOUT_eco152 := $(ECO152_BUILD)/final.def

# Revision A's layouts, as released
# The round starts only from the layouts that release 1.2 signed off, rebuilt from revision A bit for bit.
REVISION_A_DIGESTS := eco/revision_a_layouts.sha256
$(FUNCTIONAL_BUILD)/revision_a_layouts.txt: $(FUNCTIONAL_LAYOUT_base) $(FUNCTIONAL_LAYOUT_eco148) $(FUNCTIONAL_LAYOUT_eco152) \
                                            $(REVISION_A_DIGESTS)
	@mkdir -p $(@D)
	sha256sum --strict -c $(REVISION_A_DIGESTS) | tee $@.new
	mv $@.new $@

.PHONY: check-revision-a check-revision-a-bad
check-revision-a: $(FUNCTIONAL_BUILD)/revision_a_layouts.txt

# A digest off by one digit must fail
check-revision-a-bad: $(FUNCTIONAL_LAYOUT_base) $(FUNCTIONAL_LAYOUT_eco148) $(FUNCTIONAL_LAYOUT_eco152)
	bash scripts/expect_failure.sh $(FUNCTIONAL_BUILD)/bad/revision_a_layouts.log '6_final.def: FAILED' \
	  sha256sum --strict -c tests/cases/revision_a_layouts_bad.sha256

functional_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                  WORK_HOME=$(CURDIR)/$(FUNCTIONAL_BUILD)/$(1)/flow FLOW_VARIANT=functional \
                  SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) DONT_USE_CELLS='$(FLOW_DONT_USE)'
functional_results = $(FUNCTIONAL_BUILD)/$(1)/flow/results/asap7/bdof/functional

.PHONY: functional $(addprefix functional-,$(FUNCTIONAL_GRADES))
functional: $(addprefix functional-,$(FUNCTIONAL_GRADES))

# Patch netlist
$(FUNCTIONAL_PATCH): eco/reinterp_patch.sv tools/synth_patch.tcl
	@mkdir -p $(@D)
	$(PATCH_SYNTH_COMMAND) $(@D) $(FUNCTIONAL_PATCH_PERIOD_PS) eco/reinterp_patch.sv > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }

# Revision B synthesized as revision A was, for the equivalence hints
FUNCTIONAL_SYNTH := $(FUNCTIONAL_BUILD)/synth
$(FUNCTIONAL_SYNTH)/bdof.v: $(REVISION_B_FILES) tools/synth.tcl tools/flow.mk constraints/bdof_impl.sdc constraints/bdof_func.sdc \
                            constraints/bdof_synth.sdc
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH_COMMAND) $(@D) $(REVISION_B_FILES) > $(@D)/synth.log 2>&1
	tail -n 4 $(@D)/synth.log

.PHONY: functional-synth
functional-synth: $(FUNCTIONAL_SYNTH)/bdof.v

# Patch change list of each grade, written from its routed layout and the base's scan chains. The committed
# list is the one laid, and the one written again must equal it.
$(FUNCTIONAL_BUILD)/%/round1.changes: $(FUNCTIONAL_PATCH) scripts/functional_eco.py $(BUILD)/final.def \
                                      $(FUNCTIONAL_BUILD)/revision_a_layouts.txt
	@mkdir -p $(@D)
	python3 scripts/functional_eco.py --def $(FUNCTIONAL_START_$*)/6_final.def --patch $(FUNCTIONAL_PATCH) \
	  --scan-map $(BUILD)/scan_chains.txt --scan-order $(BUILD)/scan_chains_order.tsv --changes $@ \
	  --out-map $(@D)/scan_chains.txt --out-order $(@D)/scan_chains_order.tsv | tee $(@D)/round1_list.log

$(FUNCTIONAL_BUILD)/base/round1.changes: $(FUNCTIONAL_LAYOUT_base)
$(FUNCTIONAL_BUILD)/eco148/round1.changes: $(FUNCTIONAL_LAYOUT_eco148)
$(FUNCTIONAL_BUILD)/eco152/round1.changes: $(FUNCTIONAL_LAYOUT_eco152)

# Rounds
# Round 1 lays the patch on the grade's signed-off layout, and rounds 2 and 3 the repairs written from the round
# before on the parasitics of its sign-off slack run.
FUNCTIONAL_IN_1 = $(abspath $(FUNCTIONAL_START_$(1)))/6_final.odb
FUNCTIONAL_IN_2 = $(abspath $(FUNCTIONAL_BUILD))/$(1)/round1.odb
FUNCTIONAL_IN_3 = $(abspath $(FUNCTIONAL_BUILD))/$(1)/round2.odb

define functional_round
$(FUNCTIONAL_BUILD)/$(1)/round$(2).odb: eco/functional_$(1)_round$(2).changes eco/apply.tcl \
                                        $(if $(filter 1,$(2)),$(FUNCTIONAL_BUILD)/$(1)/round1.changes,$(FUNCTIONAL_BUILD)/$(1)/round$(shell expr $(2) - 1).odb)
	$(if $(filter 1,$(2)),cmp $(FUNCTIONAL_BUILD)/$(1)/round1.changes eco/functional_$(1)_round1.changes)
	CLK_PERIOD_PS=$(FUNCTIONAL_PERIOD_$(1)) ECO_IN_ODB=$(call FUNCTIONAL_IN_$(2),$(1)) \
	ECO_CHANGES=$(abspath eco/functional_$(1)_round$(2).changes) ECO_DRC_REPORT=$(abspath $(FUNCTIONAL_BUILD))/$(1)/round$(2)_drc.rpt \
	ECO_OUT_ODB=$(abspath $(FUNCTIONAL_BUILD))/$(1)/round$(2).odb ECO_OUT_SDC=$(abspath $(FUNCTIONAL_BUILD))/$(1)/round$(2).sdc \
	  $(call functional_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/eco/apply.tcl RUN_LOG_NAME_STEM=round$(2) \
	  > $(FUNCTIONAL_BUILD)/$(1)/round$(2).log 2>&1 || { tail -n 30 $(FUNCTIONAL_BUILD)/$(1)/round$(2).log; exit 1; }
	grep -E '^changes |^changed cells moved|^nets routed again' $(FUNCTIONAL_BUILD)/$(1)/round$(2).log
	grep 'Number of violations' $(FUNCTIONAL_BUILD)/$(1)/round$(2).log | tail -n 1
endef
$(foreach grade,$(FUNCTIONAL_GRADES),$(foreach round,1 2 3,$(eval $(call functional_round,$(grade),$(round)))))

# Repair lists
# Run by hand: sign-off's slack check of the round before, with FUNCTIONAL_SIGNOFF naming its folder, and the
# generator, which times that round with the parasitics it extracted.
# Round 3 aims 6 ps high: sign-off read round 2's new long nets 16 to 31 ps worse than its generator had
# estimated them before they were routed.
FUNCTIONAL_SETUP_MARGIN_PS ?= $(if $(filter 3,$(FUNCTIONAL_ROUND)),6,2)
.PHONY: functional-list
functional-list:
	@test -n "$(FUNCTIONAL_GRADE)" -a -n "$(FUNCTIONAL_ROUND)" -a -n "$(FUNCTIONAL_SIGNOFF)"
	@mkdir -p $(FUNCTIONAL_BUILD)/$(FUNCTIONAL_GRADE)/lists
	CLK_PERIOD_PS=$(FUNCTIONAL_PERIOD_$(FUNCTIONAL_GRADE)) FUNCTIONAL_GRADE=$(FUNCTIONAL_GRADE) \
	ECO_IN_ODB=$(call FUNCTIONAL_IN_$(FUNCTIONAL_ROUND),$(FUNCTIONAL_GRADE)) \
	ECO_SIGNOFF_PARASITICS=$(abspath $(FUNCTIONAL_SIGNOFF))/parasitics ECO_SETUP_MARGIN_PS=$(FUNCTIONAL_SETUP_MARGIN_PS) \
	ECO_CHANGES=$(abspath eco/functional_$(FUNCTIONAL_GRADE)_round$(FUNCTIONAL_ROUND).changes) \
	  $(call functional_flow,$(FUNCTIONAL_GRADE)) run RUN_SCRIPT=$(CURDIR)/eco/functional_repair.tcl \
	  RUN_LOG_NAME_STEM=list$(FUNCTIONAL_ROUND) > $(FUNCTIONAL_BUILD)/$(FUNCTIONAL_GRADE)/lists/round$(FUNCTIONAL_ROUND).log 2>&1 \
	  || { tail -n 30 $(FUNCTIONAL_BUILD)/$(FUNCTIONAL_GRADE)/lists/round$(FUNCTIONAL_ROUND).log; exit 1; }
	grep -E '^worst slack|^tns|^added|kept' $(FUNCTIONAL_BUILD)/$(FUNCTIONAL_GRADE)/lists/round$(FUNCTIONAL_ROUND).log

# Layout and netlist of each round, for the checks and the records
$(FUNCTIONAL_BUILD)/%.def $(FUNCTIONAL_BUILD)/%.v &: $(FUNCTIONAL_BUILD)/%.odb eco/round_views.tcl
	ECO_IN_ODB=$(abspath $<) ECO_OUT_DEF=$(abspath $(FUNCTIONAL_BUILD)/$*.def) \
	ECO_OUT_NETLIST=$(abspath $(FUNCTIONAL_BUILD)/$*.v) \
	  $(call functional_flow,$(firstword $(subst /, ,$*))) run RUN_SCRIPT=$(CURDIR)/eco/round_views.tcl \
	  RUN_LOG_NAME_STEM=views > $(FUNCTIONAL_BUILD)/$*_views.log 2>&1 \
	  || { tail -n 20 $(FUNCTIONAL_BUILD)/$*_views.log; exit 1; }

# Equivalence of a round's netlist against revision B's RTL
$(FUNCTIONAL_BUILD)/%_equiv.txt: $(FUNCTIONAL_BUILD)/%.v $(FUNCTIONAL_SYNTH)/bdof.v tools/equiv.mk tools/equiv.yaml \
                                  tools/strip_port.py
	$(call equiv_run,$(shell readlink -m $(FUNCTIONAL_BUILD))/$*_equiv,$<,$(REVISION_B_FILES),$(FUNCTIONAL_SYNTH))
	tail -n 5 $(FUNCTIONAL_BUILD)/$*_equiv/equiv.log > $@

# Final report and merged GDS of each grade's last round
FUNCTIONAL_ROUNDS_base ?= 3
FUNCTIONAL_ROUNDS_eco148 ?= 3
FUNCTIONAL_ROUNDS_eco152 ?= 3
FUNCTIONAL_STAMPS := $(FUNCTIONAL_BUILD)/stamps
INPUTS_functional_base = $(FUNCTIONAL_BUILD)/base/round$(FUNCTIONAL_ROUNDS_base).odb
INPUTS_functional_eco148 = $(FUNCTIONAL_BUILD)/eco148/round$(FUNCTIONAL_ROUNDS_eco148).odb
INPUTS_functional_eco152 = $(FUNCTIONAL_BUILD)/eco152/round$(FUNCTIONAL_ROUNDS_eco152).odb
$(FUNCTIONAL_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@test -n "$(strip $(INPUTS_$*))" && sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(foreach grade,$(FUNCTIONAL_GRADES),$(eval $(FUNCTIONAL_STAMPS)/functional_$(grade).sum: $(INPUTS_functional_$(grade))))

$(FUNCTIONAL_BUILD)/%/final.def: $(FUNCTIONAL_STAMPS)/functional_%.sum
	rm -rf $(FUNCTIONAL_BUILD)/$*/flow/results $(FUNCTIONAL_BUILD)/$*/flow/reports
	mkdir -p $(call functional_results,$*)
	cp $(FUNCTIONAL_BUILD)/$*/round$(FUNCTIONAL_ROUNDS_$*).odb $(call functional_results,$*)/5_route.odb
	cp $(FUNCTIONAL_BUILD)/$*/round$(FUNCTIONAL_ROUNDS_$*).sdc $(call functional_results,$*)/5_route.sdc
	$(call functional_flow,$*) do-finish
	$(call functional_flow,$*) do-gds
	cp $(call functional_results,$*)/6_final.def $@

$(addprefix functional-,$(FUNCTIONAL_GRADES)): functional-%: $(FUNCTIONAL_BUILD)/%/final.def

.PRECIOUS: $(FUNCTIONAL_BUILD)/%.v $(FUNCTIONAL_BUILD)/%.def $(FUNCTIONAL_BUILD)/%.changes $(FUNCTIONAL_BUILD)/%.odb

# Own checks of each grade
# The layout against the signed-off base of revision A, the final netlist against revision B's RTL, and every
# layout check of the base on the new layout, with the scan chains at their new lengths
.PHONY: $(addprefix check-functional-,$(FUNCTIONAL_GRADES)) $(addprefix checks-functional-,$(FUNCTIONAL_GRADES)) \
        $(addprefix equiv-functional-,$(FUNCTIONAL_GRADES)) checks-functional-bad
$(addprefix check-functional-,$(FUNCTIONAL_GRADES)): check-functional-%: $(FUNCTIONAL_BUILD)/%/final.def
	python3 scripts/check_eco.py --new-sinks --base $(BASE_DEF) --eco $(call functional_results,$*)/6_final.def

$(addprefix checks-functional-,$(FUNCTIONAL_GRADES)): checks-functional-%: check-functional-%
	$(MAKE) --no-print-directory checks CHECKS_DIR=build/checks-functional-$* CHECKS_RESULTS=$(call functional_results,$*) \
	  SCAN_MAP=$(FUNCTIONAL_BUILD)/$*/scan_chains.txt SCAN_ORDER=$(FUNCTIONAL_BUILD)/$*/scan_chains_order.tsv \
	  FLOORPLAN_DEF=$(RESULTS)/2_floorplan.odb.def SYNTH_NETLIST_FOR_CHECKS=$(RESULTS)/1_2_yosys.v

$(addprefix equiv-functional-,$(FUNCTIONAL_GRADES)): equiv-functional-%: $(FUNCTIONAL_BUILD)/%/equiv.txt

$(FUNCTIONAL_BUILD)/%/equiv.txt: $(FUNCTIONAL_BUILD)/%/final.def $(FUNCTIONAL_SYNTH)/bdof.v tools/equiv.mk tools/equiv.yaml \
                                 tools/strip_port.py
	$(call equiv_run,$(shell readlink -m $(FUNCTIONAL_BUILD))/$*/equiv,$(call functional_results,$*)/6_final.v,$(REVISION_B_FILES),$(FUNCTIONAL_SYNTH))
	tail -n 5 $(FUNCTIONAL_BUILD)/$*/equiv/equiv.log > $@

# Bad cases: a tree buffer added with the new flops, and the base grade's netlist against revision A's RTL.
# Against revision A the equivalence ends with neither a proof nor a trace: the two differ only once a write
# to 0x07 or a counted block has crossed the register bridge, deeper than the search reaches from any state
# that revision A can match (tried from reset too, for 20 minutes). Sign-off's gatesim check shows the
# difference, since its bench reads REINTERP values from the final netlist that revision A never returns.
.PHONY: equiv-functional-revision-a
equiv-functional-revision-a: $(FUNCTIONAL_BUILD)/base/final.def
	$(call equiv_run,$(shell readlink -m $(FUNCTIONAL_BUILD))/base/equiv_revision_a,$(call functional_results,base)/6_final.v)

checks-functional-bad:
	@mkdir -p $(FUNCTIONAL_BUILD)/bad
	bash scripts/expect_failure.sh $(FUNCTIONAL_BUILD)/bad/tree_buffer.log '^FAIL clock tree: 2 changes' \
	  python3 scripts/check_eco.py --new-sinks --base tests/cases/eco_base.def --eco tests/cases/functional_bad.def
	@echo "new flop sinks alone: the clock tree must pass (3 flops in 40 cells fail the footprint, which is not judged here)"
	python3 scripts/check_eco.py --new-sinks --base tests/cases/eco_base.def --eco tests/cases/functional_sinks.def \
	  > $(FUNCTIONAL_BUILD)/bad/new_sinks.log || true
	grep '^PASS clock tree' $(FUNCTIONAL_BUILD)/bad/new_sinks.log
	@echo "revision A's RTL: the proof must not pass (a trace is not expected, see below)"
	bash scripts/expect_failure.sh $(FUNCTIONAL_BUILD)/bad/revision_a.log 'Verdict: (NOT EQUIVALENT|INCONCLUSIVE)' \
	  $(MAKE) --no-print-directory equiv-functional-revision-a
