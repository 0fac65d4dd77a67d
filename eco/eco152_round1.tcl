# eco152 round 1: threshold swaps, useful skew at the clock leaves, faster scan flops behind scan_en and
# larger drives, on the late paths of eco148's layout. Writes the change list that apply.tcl lays on it.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] lists.tcl]
set block [ord::get_db_block]
set margin_ps $::env(ECO_SETUP_MARGIN_PS)
if {[info exists ::env(ECO_REPAIR_SETTINGS_TCL)]} {
    source $::env(ECO_REPAIR_SETTINGS_TCL)
}

keep_clock_tree $block
set before [snapshot $block]
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4

# Threshold swaps
vt_repair $block $before $margin_ps
report_worst_slack -max -digits 4

# Useful skew
# The leaves keep the tree's own buffer sizes, and 6 ps of hold is kept at the fast corner.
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
skew_leaves $leaves {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} 6
set_dont_touch [get_cells $leaves]
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4

# Scan enable
# In the functional mode scan_en keeps the 40% budget of a clk input, and its paths into the register
# bridge's csr_clk flops only the crossing bound of one clk period, through a five-stage SLVT tree. As in
# eco148, the flops that still miss become the SLVT x4 scan flop, with 3 ps of hold kept at FF.
fast_enable_flops 3 3
report_worst_slack -max -digits 4

# Larger drives
foreach pass {1 2 3 4 5 6} {
    upsize_paths 400
    report_worst_slack -max -digits 4
}

report_worst_slack -min -digits 4
report_tns -digits 4
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 4
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 4

write_changes $block $before "eco152 round 1 on eco148's layout, written by eco/eco152_round1.tcl"
