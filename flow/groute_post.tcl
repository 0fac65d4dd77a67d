# bdof global route: summary for the gate ahead of detailed routing

# Overflow
# The last incremental route writes each gcell edge whose usage is over its adjusted capacity to this
# report, and writes none when nothing is over. An edge is short of real tracks only where the usage is
# also over the capacity before the routing layers' adjustment. The Makefile deletes old reports first.
set adjustment 0.0
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        set adjustment [expr {max($adjustment, [$layer getLayerAdjustment])}]
    }
}
set overflow 0
set short 0
set congestion $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
if {[file exists $congestion]} {
    set file [open $congestion]
    foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $file]] {
        incr overflow
        if {$usage > $capacity / (1.0 - $adjustment)} { incr short }
    }
    close $file
}

set registers [all_registers -edge_triggered]
set inner [lindex [find_timing_paths -from $registers -to $registers -path_delay max -sort_by_slack] 0]
set report [open $::env(REPORTS_DIR)/5_1_grt_timing.txt w]
puts $report "overflow_edges $overflow"
puts $report "short_edges $short"
puts $report [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $report [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $report [format "register_wns_ps %.1f" [get_property $inner slack]]
puts $report [format "hold_wns_ps %.1f" [worst_slack -min]]
close $report
