# eco152 round 2: faster flavours one cell at a time, useful skew and larger drives on what round 1 left,
# timed with the parasitics of round 1's routing. Writes the change list that apply.tcl lays on round 1.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] lists.tcl]
set block [ord::get_db_block]

keep_clock_tree $block
set before [snapshot $block]
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4

# Faster flavours
# The repair's own swaps stopped at 126 cells in round 1, where it judged the rest not worth their cost.
# Here each swap is timed on its own.
# Paths are taken up to 3 ps, the margin that the router's timing has missed sign-off's by, and hold at FF
# stays at 3 ps at least.
foreach pass {1 2} {
    swap_paths 600 3 3
    report_worst_slack -max -digits 4
}

# Useful skew
# Round 1 moved a leaf only by the next size of the tree's own buffers, and the steps were coarse. Here every
# LVT buffer size from x6f to x24 is tried, with 4 ps of hold kept into and out of the leaf's registers, and
# none wider than the leaf's own buffer, so that it keeps its place.
set leaves {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max 0] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects [get_property $path endpoint]]]/CLK]
    if {$clock_pin eq ""} continue
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    if {$driver ne ""} { lappend leaves [get_full_name [get_cells -of_objects $driver]] }
}
set leaves [lsort -unique $leaves]
puts "clock leaves with late captures: [llength $leaves]"
unset_dont_touch [get_cells $leaves]
skew_leaves_best $leaves {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} 4 0 0.5 1
set_dont_touch [get_cells $leaves]
report_worst_slack -max -digits 4

# Larger drives
foreach pass {1 2 3 4} {
    upsize_paths 600 3 3
    report_worst_slack -max -digits 4
}

report_worst_slack -min -digits 4
report_tns -digits 4
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 4
report_checks -path_delay max -corner slow -group_path_count 3 -fields {cap slew fanout} -digits 2
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 4

write_changes $block $before "eco152 round 2 on round 1, written by eco/eco152_round2.tcl"
