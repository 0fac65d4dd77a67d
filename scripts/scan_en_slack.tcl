# Slack of the paths from scan_en at one corner and mode, for the record: setup and hold, worst endpoint of
# each pairing of launch and capture clock. Reads the routed database, the parasitics that sign-off extracted
# for that corner and the mode's constraints, and prints a line for each pairing and side:
# "SCAN_EN <side> <launch>-><capture> <slack in ps> <endpoint>".

set process $::env(SLACK_CORNER)
source flow/corner_libraries.tcl
read_corner_libraries $process

read_db $::env(SLACK_DATABASE)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

set found 0
foreach side {max min} name {setup hold} {
    set groups {}
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 100000 \
                      -endpoint_path_count 1] {
        set group [get_full_name [get_property $path startpoint_clock]]->[get_full_name [get_property $path endpoint_clock]]
        set slack [get_property $path slack]
        if {![dict exists $groups $group] || $slack < [lindex [dict get $groups $group] 0]} {
            dict set groups $group [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    dict for {group worst} $groups {
        puts [format "SCAN_EN %s %s %.1f %s" $name $group [lindex $worst 0] [lindex $worst 1]]
        incr found
    }
}
if {$found == 0} {
    error "scan_en_slack: no timed path starts at scan_en"
}
