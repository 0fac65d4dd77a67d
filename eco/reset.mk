# Reset round: revision C's reset changes laid on each grade's routed layout of revision B

RESET_GRADES := base eco148 eco152
RESET_BUILD := build/reset

reset_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
             WORK_HOME=$(CURDIR)/$(RESET_BUILD)/$(1)/flow FLOW_VARIANT=reset \
             SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) DONT_USE_CELLS='$(FLOW_DONT_USE)'
reset_results = $(RESET_BUILD)/$(1)/flow/results/asap7/bdof/reset

.PHONY: reset reset-synth $(addprefix reset-,$(RESET_GRADES))
reset: $(addprefix reset-,$(RESET_GRADES))

# Revision C synthesized as revision A was, for sign-off's netlist checks and the equivalence hints
RESET_SYNTH := $(RESET_BUILD)/synth
$(RESET_SYNTH)/bdof.v: $(RTL_FILES) tools/synth.tcl tools/flow.mk constraints/bdof_impl.sdc constraints/bdof_func.sdc \
                       constraints/bdof_synth.sdc
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH_COMMAND) $(@D) $(RTL_FILES) > $(@D)/synth.log 2>&1
	tail -n 4 $(@D)/synth.log

reset-synth: $(RESET_SYNTH)/bdof.v

# Change list of each grade, written from its revision B layout. The committed list is the one laid, and the one
# written again must equal it.
define reset_grade
$(RESET_BUILD)/$(1)/round1.changes: scripts/reset_eco.py scripts/functional_eco.py $(FUNCTIONAL_BUILD)/$(1)/final.def
	@mkdir -p $$(@D)
	python3 scripts/reset_eco.py --def $(call functional_results,$(1))/6_final.def --changes $$@

$(RESET_BUILD)/$(1)/round1.odb: eco/reset_$(1).changes eco/apply.tcl $(RESET_BUILD)/$(1)/round1.changes
	cmp $(RESET_BUILD)/$(1)/round1.changes eco/reset_$(1).changes
	CLK_PERIOD_PS=$(FUNCTIONAL_PERIOD_$(1)) ECO_IN_ODB=$(abspath $(call functional_results,$(1)))/6_final.odb \
	ECO_CHANGES=$(abspath eco/reset_$(1).changes) ECO_DRC_REPORT=$(abspath $(RESET_BUILD))/$(1)/round1_drc.rpt \
	ECO_OUT_ODB=$(abspath $(RESET_BUILD))/$(1)/round1.odb ECO_OUT_SDC=$(abspath $(RESET_BUILD))/$(1)/round1.sdc \
	  $(call reset_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/eco/apply.tcl RUN_LOG_NAME_STEM=round1 \
	  > $(RESET_BUILD)/$(1)/round1.log 2>&1 || { tail -n 30 $(RESET_BUILD)/$(1)/round1.log; exit 1; }
	grep -E '^changes |^changed cells moved|^nets routed again' $(RESET_BUILD)/$(1)/round1.log
	grep 'Number of violations' $(RESET_BUILD)/$(1)/round1.log | tail -n 1

# Final report and merged GDS
$(RESET_BUILD)/$(1)/final.def: $(RESET_BUILD)/$(1)/round1.odb
	rm -rf $(RESET_BUILD)/$(1)/flow/results $(RESET_BUILD)/$(1)/flow/reports
	mkdir -p $(call reset_results,$(1))
	cp $(RESET_BUILD)/$(1)/round1.odb $(call reset_results,$(1))/5_route.odb
	cp $(RESET_BUILD)/$(1)/round1.sdc $(call reset_results,$(1))/5_route.sdc
	$(call reset_flow,$(1)) do-finish
	$(call reset_flow,$(1)) do-gds
	cp $(call reset_results,$(1))/6_final.def $$@

reset-$(1): $(RESET_BUILD)/$(1)/final.def
endef
$(foreach grade,$(RESET_GRADES),$(eval $(call reset_grade,$(grade))))

.PRECIOUS: $(RESET_BUILD)/%.changes $(RESET_BUILD)/%.odb

# Own checks of each grade
# The layout against the signed-off base of revision A over all rounds, the final netlist against revision C's RTL,
# and every layout check of the base on the new layout, with the scan chains that the functional round left
.PHONY: $(addprefix check-reset-,$(RESET_GRADES)) $(addprefix checks-reset-,$(RESET_GRADES)) \
        $(addprefix equiv-reset-,$(RESET_GRADES))
$(addprefix check-reset-,$(RESET_GRADES)): check-reset-%: $(RESET_BUILD)/%/final.def
	python3 scripts/check_eco.py --new-sinks --base $(BASE_DEF) --eco $(call reset_results,$*)/6_final.def

$(addprefix checks-reset-,$(RESET_GRADES)): checks-reset-%: check-reset-%
	$(MAKE) --no-print-directory checks CHECKS_DIR=build/checks-reset-$* CHECKS_RESULTS=$(call reset_results,$*) \
	  SCAN_MAP=$(FUNCTIONAL_BUILD)/$*/scan_chains.txt SCAN_ORDER=$(FUNCTIONAL_BUILD)/$*/scan_chains_order.tsv \
	  FLOORPLAN_DEF=$(RESULTS)/2_floorplan.odb.def SYNTH_NETLIST_FOR_CHECKS=$(RESULTS)/1_2_yosys.v

$(addprefix equiv-reset-,$(RESET_GRADES)): equiv-reset-%: $(RESET_BUILD)/%/equiv.txt

$(RESET_BUILD)/%/equiv.txt: $(RESET_BUILD)/%/final.def $(RESET_SYNTH)/bdof.v tools/equiv.mk tools/equiv.yaml tools/strip_port.py
	$(call equiv_run,$(shell readlink -m $(RESET_BUILD))/$*/equiv,$(call reset_results,$*)/6_final.v,$(RTL_FILES),$(RESET_SYNTH))
	tail -n 5 $(RESET_BUILD)/$*/equiv/equiv.log > $@
