# Gate ahead of detailed routing: tclsh flow/route_gate.tcl SUMMARY SETUP_MISS_PS HOLD_MISS_PS

lassign $argv summary setup_miss hold_miss
set values [dict create]
set file [open $summary]
foreach line [split [read $file] \n] {
    if {[llength $line] == 2} { dict set values {*}$line }
}
close $file

set failures {}
foreach key {overflow_edges short_edges register_wns_ps setup_wns_ps hold_wns_ps} {
    if {![dict exists $values $key] || ![string is double -strict [dict get $values $key]]} {
        lappend failures "$key is missing from $summary"
    }
}
if {![llength $failures]} {
    if {[dict get $values short_edges] > 0} {
        lappend failures "[dict get $values short_edges] gcell edges short of tracks"
    }
    if {[dict get $values setup_wns_ps] < -$setup_miss} {
        lappend failures "setup WNS [dict get $values setup_wns_ps] ps is more than $setup_miss ps short"
    }
    if {[dict get $values hold_wns_ps] < -$hold_miss} {
        lappend failures "hold WNS [dict get $values hold_wns_ps] ps is more than $hold_miss ps short"
    }
}
if {[llength $failures]} {
    puts "Route gate: [join $failures {; }]"
    exit 1
}
puts "Route gate: no edge short of tracks ([dict get $values overflow_edges] over the adjusted capacity),\
      setup WNS [dict get $values setup_wns_ps] ps, hold WNS [dict get $values hold_wns_ps] ps"
