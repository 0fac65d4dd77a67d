# Tool commands of the layout checks in checks.mk

# Scan shift: Poppy runs the netlist from X on the kit's cell models, with their specify blocks off
SCAN_SIM_THREADS ?= 4
SCAN_SIM_COMMAND = poppy sim --top scan_shift_tb --seed 1 --threads $(SCAN_SIM_THREADS) -nospecify --timescale 1ns/1ps

# Clock report: laypnr reads its own database, which OpenROAD can't, so OpenROAD would take the DEF
LAYPNR ?= $(shell command -v laypnr)
CLOCK_REPORT_COMMAND = $(LAYPNR) -exit -no_splash -threads 4
CLOCK_REPORT_DATABASE = odb
