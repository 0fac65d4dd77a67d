# Constraints of one mode, as the routed bdof resolves them


# Libraries of every corner
# Port budgets count from the register nearest the mean clock arrival at every corner loaded, so all three
# are loaded for a reference that serves each of them.
define_corners ss tt ff
source flow/corner_libraries.tcl
foreach {corner process} {ss SS tt TT ff FF} {
    read_corner_libraries $process $corner
}

read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc constraints/bdof_$::env(HANDOFF_MODE).sdc
set_propagated_clock [all_clocks]

write_sdc $::env(HANDOFF_SDC)

# Board driver by cell name alone
# The writer names the library of the first corner in each set_driving_cell, which a session with the
# typical or fast libraries alone can't read. Without it the driver is taken from the corner in use.
set file [open $::env(HANDOFF_SDC)]
set constraints [read $file]
close $file
set constraints [regsub -all -line {^(set_driving_cell) -library \S+} $constraints {\1}]
if {[regexp -line {^set_driving_cell .*-library} $constraints]} {
    error "handoff_sdc: a driving cell keeps its library"
}
set file [open $::env(HANDOFF_SDC) w]
puts -nonewline $file $constraints
close $file
