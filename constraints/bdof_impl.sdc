# Cinnamon-BDOF implementation constraints (times in ps, loads in fF)
# Synthesis, the layout flow and the ECO rounds read this file. It is the functional constraints of
# bdof_func.sdc with one difference: the scan enable stays free, where functional mode holds it low. The flow
# then also times and repairs the paths from scan_en into every scan flop and clock gate, and the shift
# paths, within the core clock's budgets. Every revision's layout was built under these constraints.
set bdof_scan_en_free 1
source constraints/bdof_func.sdc
