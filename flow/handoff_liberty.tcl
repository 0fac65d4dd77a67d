# Timing view of the routed bdof at one corner

set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)

# Libraries of this corner alone
# With several corners loaded, the fast view would take the slow corner's clock-to-output.
set process [dict get {ss SS tt TT ff FF} $corner]
source flow/corner_libraries.tcl
read_corner_libraries $process

read_db $::env(HANDOFF_DATABASE)

# Functional constraints without the board driver
# The constraints drive every input with a BUFx2, the clock ports included, and a model writer can count the
# clock port's driver into every arc. The view is written from a copy without that line, because its arcs are
# tables over the transition at each port and the top brings its own drivers.
set file [open constraints/bdof_func.sdc]
set constraints [read $file]
close $file
set view_constraints [regsub -all -line {^set_driving_cell .*$} $constraints {}]
if {[string first set_driving_cell $view_constraints] >= 0} {
    error "handoff_liberty: constraints/bdof_func.sdc sets a driver other than on a line of its own"
}
set view_sdc $work/bdof_func_view_$corner.sdc
set file [open $view_sdc w]
puts -nonewline $file $view_constraints
close $file

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

report_worst_slack -max
report_worst_slack -min

# Timing view and its constraints
write_sdc $work/liberty_$corner.sdc
write_timing_model -library_name bdof_$corner -cell_name bdof $::env(HANDOFF_LIBERTY)
