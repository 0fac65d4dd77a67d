# Slow-corner timing and density of the placed bdof

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT RVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(STAGE_ODB)
read_sdc constraints/bdof_impl.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

puts $report [format "period %.1f ps" [get_property [get_clocks clk] period]]
puts $report [format "cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
                  $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
set registers [all_registers -edge_triggered]
set inner [lindex [find_timing_paths -from $registers -to $registers -path_delay max -sort_by_slack] 0]
puts $report [format "register to register WNS %.1f ps" [get_property $inner slack]]
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -from $registers -to $registers -group_path_count 10 -digits 1
report_tns
report_wns
