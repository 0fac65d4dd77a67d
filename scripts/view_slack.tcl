# Worst setup and hold slack of the hand-off views at one corner and mode

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set_cmd_units -time ps

# Libraries of this corner alone
set process [dict get {ss SS tt TT ff FF} $corner]
source flow/corner_libraries.tcl
read_corner_libraries $process

# Netlist view
# OpenROAD links a netlist only against LEF masters, so the platform's LEF files come first.
read_platform_lefs
read_verilog $::env(VIEW_NETLIST)
link_design bdof

# Constraints and parasitics views
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# Analysis
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Worst path of every path group, the least of them for each side
set table [open $::env(VIEW_SLACK) w]
puts $table "# mode\tcorner\tcheck\tslack_ps\tendpoint\tstartpoint"
foreach {side check} {max setup min hold} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
        set slack [get_property $end slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end endpoint]] \
                           [get_full_name [get_property $end startpoint]]]
        }
    }
    if {![llength $worst]} {
        error "view_slack: no $check path at $corner in $mode mode"
    }
    lassign $worst slack endpoint startpoint
    puts $table [format "%s\t%s\t%s\t%.3f\t%s\t%s" $mode $corner $check $slack $endpoint $startpoint]
    report_checks -path_delay $side -group_path_count 1 -format end -digits 3
}
close $table
