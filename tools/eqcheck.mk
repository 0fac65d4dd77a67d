# Equivalence of the flow's last netlist against the RTL, included by the top Makefile

EQCHECK ?= eqcheck

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the resolved
# build folder with its inputs one folder below.
EQUIV_DIR = $(shell readlink -m $(BUILD))/equiv
EQUIV_NETLIST ?= $(RESULTS)/6_final.v
EQUIV_LIBS = $(foreach vt,LVT SLVT RVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
               $(foreach group,AO INVBUF OA SIMPLE,$(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))) \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

INPUTS_equiv = $(EQUIV_NETLIST) $(RTL_FILES) tools/eqcheck.mk tools/eqcheck.yaml tools/strip_port.py

.PHONY: equiv
equiv: $(BUILD)/equiv.txt

# The scan outputs leave the reference and a copy of the netlist, and scan_en is held low, so the
# functional logic is compared. With two clocks the pulse rule is off.
$(STAMPS)/equiv.sum: $(BUILD)/final.def
$(BUILD)/equiv.txt: $(STAMPS)/equiv.sum
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top bdof --ignore-assertions $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	python3 tools/strip_port.py scan_out < $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|; s|,]|]|" tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -n 5 equiv.log; echo "eqcheck exit $$status"; test $$status -eq 0
	tail -n 5 $(EQUIV_DIR)/equiv.log > $@
