# eco152 round 3: smaller side loads on the last late nets, then a margin on what round 2 left, timed with
# the parasitics of round 2's routing. Writes the change list that apply.tcl lays on round 2.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] lists.tcl]
set block [ord::get_db_block]

if {[info exists ::env(ECO_REPAIR_SETTINGS_TCL)]} {
    source $::env(ECO_REPAIR_SETTINGS_TCL)
}
keep_clock_tree $block
set before [snapshot $block]
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4

# Smaller side loads
# The last late paths share their nets with many other loads (the column select of the correlation array
# reaches 49 of them through one INVx11). The repair's own sizing, which may also make a cell smaller, takes
# load off those nets where round 2 only tried larger drives.
repair_timing -setup -setup_margin 3 -sequence size,swap -skip_last_gasp
report_worst_slack -max -digits 4

# Faster flavours and useful skew, on paths under 3 ps
# Hold is kept at 3 ps, what sign-off already reads at FF, so that a leaf may now take a size that round 2
# refused at 4 ps.
foreach pass {1 2} {
    swap_paths 600 3 3
    report_worst_slack -max -digits 4
}

# Clock leaves of the core clock only: the register bridge's csr_clk flops see scan_en under a bound that
# ignores clock latency.
set leaves {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max 3] {
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[get_property $end is_port]} continue
        set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
        if {$clock_pin eq ""} continue
        set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
        if {$driver eq ""} continue
        set leaf [get_full_name [get_cells -of_objects $driver]]
        if {[string match clkbuf_leaf_*__* $leaf]} { lappend leaves $leaf }
    }
}
set leaves [lsort -unique $leaves]
puts "clock leaves of paths under 3 ps: [llength $leaves]"
unset_dont_touch [get_cells $leaves]
skew_leaves_best $leaves {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} 3 3 0.3 1
set_dont_touch [get_cells $leaves]
report_worst_slack -max -digits 4

# Larger drives, on paths under 6 ps
# This timer starts scan_en 3 to 4 ps earlier than sign-off does, since it neither delays the port through
# its driving cell nor takes the same reference register, so round 2 left the register bridge's scan enable
# pins 3 ps short at sign-off where it read them at -0.5 ps. The larger margin covers that.
foreach pass {1 2 3} {
    upsize_paths 600 6 3
    report_worst_slack -max -digits 4
}

report_worst_slack -min -digits 4
report_tns -digits 4
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 4
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 4

write_changes $block $before "eco152 round 3 on round 2, written by eco/eco152_round3.tcl"
