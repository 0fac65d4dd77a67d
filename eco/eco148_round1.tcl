# eco148 round 1: threshold swaps on the late paths and faster scan enable pins in the register bridge.
# Writes the change list that apply.tcl lays on the routed base.

source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set margin_ps $::env(ECO_SETUP_MARGIN_PS)

# Clock tree stays as built
set tree_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend tree_cells [[$iterm getInst] getName] }
    }
}
set_dont_touch [get_cells [lsort -unique $tree_cells]]

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
report_worst_slack -max -digits 4
report_tns -digits 4

# Threshold swaps
# Only cells of the same footprint are taken, so no cell moves. A few of them are another drive strength with
# other pin shapes, and apply.tcl routes their nets again. The repair also gives some cells a slower flavour to
# unload a late net. Those are taken back, because they cost slack on paths that sign-off times more
# pessimistically than this session (the scan enable into the clock gates lost 9 ps that way).
set speed {SL 0 L 1 R 2}
proc flavour {master} { lindex [split $master _] end }

proc vt_repair {margin_ps} {
    global block before speed
    repair_timing -setup -sequence vt_swap -setup_margin $margin_ps -skip_last_gasp -match_cell_footprint
    set kept {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        set old [dict get $before $name]
        set new [[$inst getMaster] getName]
        if {$old ne $new && [dict get $speed [flavour $new]] > [dict get $speed [flavour $old]]} {
            replace_cell [get_cells [list $name]] $old
            lappend kept $name
        }
    }
    if {[llength $kept] > 0} { set_dont_touch [get_cells $kept] }
    puts "slower swaps taken back: [llength $kept]"
}

vt_repair $margin_ps
vt_repair $margin_ps
report_worst_slack -max -digits 4

# Register bridge scan enable
# In functional mode scan_en is an input with its budget on clk, and its paths into the register bridge's
# csr_clk flops keep only the crossing bound of one clk period, so they start late by the clock tree's
# latency. The flops that still miss become the SLVT x4 scan flop, whose scan enable setup is the shortest
# (about 16 ps under the x3 LVT one at SS). Where that is not enough, the pin leaves its last buffer, which
# only repeats the net before it.
proc late_enables {margin_ps} {
    set late {}
    foreach pin [get_pins -hierarchical {u_csr_bridge.*/SE}] {
        set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
        if {$path ne "" && [get_property $path slack] < $margin_ps} { lappend late $pin }
    }
    return $late
}

set flop_master SDFHx4_ASAP7_75t_SL
set moves {}
foreach pass {1 2} {
    set late [late_enables $margin_ps]
    puts "pass $pass: scan enable pins that miss: [llength $late]"
    foreach pin $late {
        set cell [$pin instance]
        if {[get_property $cell ref_name] ne $flop_master} { replace_cell $cell $flop_master }
    }

    set late [late_enables $margin_ps]
    puts "pass $pass: scan enable pins that still miss: [llength $late]"
    foreach pin $late {
        set net [get_nets -of_objects $pin]
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        if {![string match BUF* [get_property $driver ref_name]]} continue
        set upstream [get_full_name [get_nets -of_objects [get_pins [get_full_name $driver]/A]]]
        disconnect_pin [get_full_name $net] $pin
        connect_pin $upstream $pin
        lappend moves [list [get_full_name [$pin instance]] SE [get_full_name $net] $upstream]
    }
}

# Threshold swaps again, for the paths that the new flops' clock pins moved
vt_repair $margin_ps

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 4
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 4
report_checks -path_delay max -through [get_pins -hierarchical {u_csr_bridge.*/SE}] -digits 4 -fields {cap slew fanout}

# Change list
set changes [open $::env(ECO_CHANGES) w]
puts $changes "# eco148 round 1 on the routed base, written by eco/eco148_round1.tcl"
set swaps 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set master [[$inst getMaster] getName]
    if {[dict get $before $name] ne $master} {
        puts $changes [list swap $name [dict get $before $name] $master]
        incr swaps
    }
}
foreach move $moves { puts $changes [list move {*}$move] }
close $changes
puts "swaps $swaps, moved pins [llength $moves]"
