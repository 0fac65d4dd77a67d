# Equivalence of the flow's last netlist against the RTL, included by the top Makefile

EQCHECK ?= eqcheck

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the resolved
# build folder with its inputs one folder below.
EQUIV_DIR = $(shell readlink -m $(BUILD))/equiv
EQUIV_NETLIST ?= $(RESULTS)/6_final.v
EQUIV_LIBS = $(foreach vt,LVT SLVT RVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
               $(foreach group,AO INVBUF OA SIMPLE,$(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))) \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

INPUTS_equiv = $(EQUIV_NETLIST) $(REVISION_A_FILES) tools/equiv.mk tools/equiv.yaml tools/strip_port.py

.PHONY: equiv equiv-eco148 equiv-eco152
equiv: $(BUILD)/equiv.txt
equiv-eco148: $(ECO_BUILD)/equiv.txt
equiv-eco152: $(ECO152_BUILD)/equiv.txt

# The scan outputs leave the reference and a copy of the netlist, and scan_en is held low, so the
# functional logic is compared. With two clocks the pulse rule is off. $(1) is the run folder, $(2) the netlist,
# $(3) the RTL files (revision A's unless given) and $(4) the synthesis folder whose stages give the hints.
define equiv_run
rm -rf $(1)
mkdir -p $(1)/in
$(GATESYN) ref --top bdof --ignore-assertions $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(or $(3),$(REVISION_A_FILES)) > $(1)/ref.log 2>&1
python3 tools/strip_port.py scan_out < $(2) > $(1)/in/net.v
cp -r $(or $(4),$(SYNTH_DIR))/stages $(1)/in/stages
sed -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|; s|,]|]|" tools/equiv.yaml > $(1)/job.yaml
status=0; cd $(1) && $(EQCHECK) --config job.yaml > equiv.log 2>&1 || status=$$?; \
  tail -n 5 equiv.log; echo "eqcheck exit $$status"; test $$status -eq 0
endef

$(STAMPS)/equiv.sum: $(BUILD)/final.def
$(BUILD)/equiv.txt: $(STAMPS)/equiv.sum
	$(call equiv_run,$(EQUIV_DIR),$(EQUIV_NETLIST))
	tail -n 5 $(EQUIV_DIR)/equiv.log > $@

# The last ECO round's netlist of each revision against the frozen RTL, with the same job
EQUIV_ECO_DIR = $(shell readlink -m $(ECO_BUILD))/equiv
$(ECO_BUILD)/equiv.txt: $(ECO_BUILD)/final.def $(REVISION_A_FILES) tools/equiv.mk tools/equiv.yaml tools/strip_port.py
	$(call equiv_run,$(EQUIV_ECO_DIR),$(ECO_RESULTS)/6_final.v)
	tail -n 5 $(EQUIV_ECO_DIR)/equiv.log > $@

EQUIV_ECO152_DIR = $(shell readlink -m $(ECO152_BUILD))/equiv
$(ECO152_BUILD)/equiv.txt: $(ECO152_BUILD)/final.def $(REVISION_A_FILES) tools/equiv.mk tools/equiv.yaml tools/strip_port.py
	$(call equiv_run,$(EQUIV_ECO152_DIR),$(ECO152_RESULTS)/6_final.v)
	tail -n 5 $(EQUIV_ECO152_DIR)/equiv.log > $@

# Each eco152 round's netlist, for the round records
$(ECO152_BUILD)/equiv_round%.txt: $(ECO152_BUILD)/round%.v $(REVISION_A_FILES) tools/equiv.mk tools/equiv.yaml
	$(call equiv_run,$(EQUIV_ECO152_DIR)_round$*,$<)
	tail -n 5 $(EQUIV_ECO152_DIR)_round$*/equiv.log > $@
