# Constraints of one mode, as the routed bdof resolves them

set platform $::env(FLOW_HOME)/platforms/asap7

# Libraries of every corner
# Port budgets count from the register nearest the mean clock arrival at every corner loaded, so all three
# are loaded for a reference that serves each of them.
define_corners ss tt ff
foreach {corner process} {ss SS tt TT ff FF} {
    foreach family {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
        foreach flavour {LVT SLVT RVT} {
            read_liberty -corner $corner \
                $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${flavour}_${process}_nldm] $family]
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
}

read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc constraints/bdof_$::env(HANDOFF_MODE).sdc
set_propagated_clock [all_clocks]

write_sdc $::env(HANDOFF_SDC)
