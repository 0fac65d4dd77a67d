# eco152 round 3: a margin on what round 2 left, timed with the parasitics of round 2's routing. Paths
# under 3 ps take faster flavours, useful skew and larger drives. Writes the change list that apply.tcl
# lays on round 2.

# Judged as sign-off times the functional mode, with the scan enable held low
unset -nocomplain ::env(BDOF_SCAN_EN_FREE)
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] lists.tcl]
set block [ord::get_db_block]
set target_ps 3

keep_clock_tree $block
set before [snapshot $block]
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4

# Faster flavours
foreach pass {1 2} {
    swap_paths 600 $target_ps 3
    report_worst_slack -max -digits 4
}

# Useful skew
# Leaves behind paths under the target, with 4 ps of hold kept into and out of their registers. A size now
# stands for a gain of 0.3 ps, since the few paths left are within a picosecond or two of the target.
set leaves {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $target_ps] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects [get_property $path endpoint]]]/CLK]
    if {$clock_pin eq ""} continue
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    if {$driver ne ""} { lappend leaves [get_full_name [get_cells -of_objects $driver]] }
}
set leaves [lsort -unique $leaves]
puts "clock leaves with captures under $target_ps ps: [llength $leaves]"
unset_dont_touch [get_cells $leaves]
skew_leaves_best $leaves {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} 4 $target_ps 0.3
set_dont_touch [get_cells $leaves]
report_worst_slack -max -digits 4

# Larger drives
foreach pass {1 2 3} {
    upsize_paths 600 $target_ps 3
    report_worst_slack -max -digits 4
}

report_worst_slack -min -digits 4
report_tns -digits 4
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 4
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 4

write_changes $block $before "eco152 round 3 on round 2, written by eco/eco152_round3.tcl"
