# eco152 round 5: the scan enable paths judged at sign-off's own start, and smaller side loads on its tree,
# timed with the parasitics of round 4's routing. Writes the change list that apply.tcl lays on round 4.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] lists.tcl]
set block [ord::get_db_block]
if {[info exists ::env(ECO_REPAIR_SETTINGS_TCL)]} {
    source $::env(ECO_REPAIR_SETTINGS_TCL)
}

# Start of scan_en
# This timer starts scan_en about 3.5 ps before sign-off does: it gives the port no delay through its driving
# cell (sign-off 11.1 ps) and takes a reference register 7.6 ps later. Rounds 2 and 3 read the worst scan
# enable pin 3.0 and 3.5 ps better than sign-off. The input delay is raised by that much, so that these paths
# are judged as sign-off judges them.
set scan_en_lag_ps 3.5
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.40 * $::env(CLK_PERIOD_PS) + $scan_en_lag_ps}] [get_ports scan_en]

keep_clock_tree $block
set before [snapshot $block]
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4
report_checks -path_delay max -corner slow -from [get_ports scan_en] -group_path_count 3 -format end -digits 4

repair_timing -setup -setup_margin 1 -sequence size,swap -skip_last_gasp
report_worst_slack -max -digits 4
swap_paths 600 1 3
upsize_paths 600 1 3
report_worst_slack -max -digits 4

report_worst_slack -min -digits 4
report_tns -digits 4
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 4
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 4

write_changes $block $before "eco152 round 5 on round 4, written by eco/eco152_round5.tcl"
