# Constraints of one mode at one corner, as the routed bdof resolves them

# Port budgets count from the register nearest the mean clock arrival, and sign-off takes that register at
# each corner in a session of its own, with the corner's parasitics read before the constraints. Each view is
# written the same way, so that it carries the reference that sign-off uses at its corner.
set corner $::env(HANDOFF_CORNER)
set process [dict get {ss SS tt TT ff FF} $corner]
source flow/corner_libraries.tcl
read_corner_libraries $process

# Layout from its DEF
# OpenROAD can't read the router's database, so the layout is read from the flow's DEF with the platform's
# LEF files, as sign-off reads it.
read_platform_lefs
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc constraints/bdof_$::env(HANDOFF_MODE).sdc
set_propagated_clock [all_clocks]

# Without the time stamp, the same layout gives the same file.
write_sdc -no_timestamp $::env(HANDOFF_SDC)

# Board driver by cell name alone
# A set_driving_cell that named a library would tie the file to that corner's libraries.
set file [open $::env(HANDOFF_SDC)]
set constraints [read $file]
close $file
if {[regexp -line {^set_driving_cell .*-library} $constraints]} {
    error "handoff_sdc: a driving cell names its library"
}
