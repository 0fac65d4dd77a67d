# Tools of the bdof flow, included by the top Makefile

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)

# Synthesis: the script takes the output folder, then the RTL files.
SYNTH_COMMAND = $(GATESYN) tools/synth.tcl
# The functional round's patch: the script takes the output folder, the period in ps, then the RTL files.
PATCH_SYNTH_COMMAND = $(GATESYN) tools/synth_patch.tcl

# Place and route: OpenROAD-flow-scripts runs every step on laypnr, and so do the flow's own scripts.
export OPENROAD_EXE = $(LAYPNR)
PNR_COMMAND = $(LAYPNR) -exit -no_splash

# Settings of laypnr's own that the layout scripts source ahead of each timing repair
export REPAIR_SETTINGS_TCL = $(abspath tools/repair.tcl)

# Settings of laypnr's own that the change-list generators source ahead of their repair
export ECO_REPAIR_SETTINGS_TCL = $(abspath tools/eco_repair.tcl)

# Settings of laypnr's own that the functional round's repair sources after the ECO settings
export FUNCTIONAL_REPAIR_SETTINGS_TCL = $(abspath tools/functional_repair.tcl)
