# eco152 round 6: the register paths at 1.52 GHz once functional timing holds the scan enable low, timed with
# the parasitics that sign-off extracted from round 3. Writes the change list that apply.tcl lays on round 3;
# round 4 is not kept and round 5 was not laid. Round 7 runs this script again on round 6, with its own margin.
if {![info exists margin]} {
    set margin 3
}
if {![info exists round]} {
    set round 6
    set base_round 3
}

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] lists.tcl]
set block [ord::get_db_block]
set before [begin_round $block]
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 4

# Register paths, up to the margin
# With scan_en held low, sign-off leaves one register path late on round 3: the correlation array's column
# select into a gradient register (-1.2 ps). Sizes and flavours first, as in the rounds before, on every path
# under the margin, with hold kept at 3 ps.
repair_timing -setup -setup_margin $margin -sequence size,swap -skip_last_gasp
report_worst_slack -max -digits 4
close_late_paths $margin

report_worst_slack -min -digits 4
report_tns -digits 4
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 4
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 4

write_changes $block $before "eco152 round $round on round $base_round, written by eco/eco152_round$round.tcl"
