# Routed bdof database with both corners, extracted parasitics and the functional constraints

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics go in before the constraints, so the port budgets see the loaded clock tree. Where sign-off has
# extracted this database, its files are read, since the change lists are judged by its timing.
if {[info exists ::env(ECO_SIGNOFF_PARASITICS)]} {
    read_spef -corner slow $::env(ECO_SIGNOFF_PARASITICS)/SS.spef
    read_spef -corner fast $::env(ECO_SIGNOFF_PARASITICS)/FF.spef
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_SPEF)
    read_spef $::env(ECO_SPEF)
}

# The tree is built, so the port budgets follow its mean arrival.
set ::clock_tree_built 1
read_sdc $::env(BDOF_FUNC_SDC)
set_propagated_clock [all_clocks]
