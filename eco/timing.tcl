# Setup and hold of a routed bdof database at both corners

source [file join [file dirname [info script]] load.tcl]

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4
foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end -digits 4
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 4
}
