# DEF and netlist of a round's routed database, for the round records

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN_ODB)
write_def $::env(ECO_OUT_DEF)
write_verilog $::env(ECO_OUT_NETLIST) -remove_cells [find_physical_only_masters]
