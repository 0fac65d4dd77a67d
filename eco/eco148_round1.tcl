# eco148 round 1: threshold swaps on the late paths and faster scan enable pins in the register bridge.
# Writes the change list that apply.tcl lays on the routed base.

source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set margin_ps $::env(ECO_SETUP_MARGIN_PS)

source [file join [file dirname [info script]] lists.tcl]
keep_clock_tree $block
set before [snapshot $block]
report_worst_slack -max -digits 4
report_tns -digits 4

vt_repair $block $before $margin_ps
vt_repair $block $before $margin_ps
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
    }
}

# Threshold swaps again, for the paths that the new flops' clock pins moved
vt_repair $block $before $margin_ps

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 4
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 4
report_checks -path_delay max -through [get_pins -hierarchical {u_csr_bridge.*/SE}] -digits 4 -fields {cap slew fanout}

# Change list
write_changes $block $before "eco148 round 1 on the routed base, written by eco/eco148_round1.tcl"
