# Round 1 of eco148: threshold swaps on the late paths, written out as a change list

source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]

# Clock tree stays as built
set tree_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend tree_cells [[$iterm getInst] getName] }
    }
}
set tree_cells [lsort -unique $tree_cells]
puts "clock tree cells kept: [llength $tree_cells]"
set_dont_touch [get_cells $tree_cells]

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
report_worst_slack -max -digits 4
report_tns -digits 4

# Threshold swaps only: the cells keep their footprint and pins, so no wire changes.
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_last_gasp -match_cell_footprint

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4

set changes [open $::env(ECO_CHANGES) w]
puts $changes "# eco148 round 1: instance, master in the base, master after the round (written by eco/round1.tcl)"
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} { error "round1: new instance $name" }
    if {[dict get $before $name] ne $master} {
        puts $changes "$name [dict get $before $name] $master"
        incr count
    }
}
close $changes
puts "changed instances: $count"
