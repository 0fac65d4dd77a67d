# eco152 round 4: the register bridge's scan enable pins get a driver of their own, and the last register
# path a margin, timed with the parasitics of round 3's routing. Writes the change list that apply.tcl lays
# on round 3.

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

# Scan enable
# Sizes and flavours are spent on the five-stage tree from scan_en, and the flops are the SLVT x4 ones. Its
# fourth stage, a BUFx12f, drives the bridge's branch together with four others (25 fF). A copy of a driver
# beside the late branch takes that branch alone. This timer starts scan_en 3 to 4 ps earlier than sign-off,
# so the paths are taken up to 4 ps.
foreach pass {1 2} {
    split_late_loads [find_timing_paths -path_delay max -corner slow -from [get_ports scan_en] \
                          -group_path_count 100 -endpoint_path_count 1 -slack_max 4] 4 3 eco152_split
    report_worst_slack -max -digits 4
}

# Register paths, up to 3 ps
repair_timing -setup -setup_margin 3 -sequence size,swap -skip_last_gasp
swap_paths 600 3 3
upsize_paths 600 3 3
report_worst_slack -max -digits 4

report_worst_slack -min -digits 4
report_tns -digits 4
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 4
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 4
report_checks -path_delay max -corner slow -from [get_ports scan_en] -group_path_count 3 -fields {cap slew fanout} -digits 2

write_changes $block $before "eco152 round 4 on round 3, written by eco/eco152_round4.tcl"
