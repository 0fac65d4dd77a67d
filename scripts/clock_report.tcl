# Skew and insertion delay of clk on the routed bdof, registers and register files apart

set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM

# Libraries of one corner
# Each corner is a run of its own, so that pin properties hold that corner's arrivals alone.
set corner $::env(CLOCK_CORNER)
set process [dict get {slow SS fast FF} $corner]
foreach family {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    foreach flavour {LVT SLVT RVT} {
        read_liberty $libraries/asap7sc7p5t_[string map [list % ${flavour}_${process}_nldm] $family]
    }
}
read_liberty $libraries/fakeregfile_64x64.lib

# Routed design with its parasitics
set design $::env(CLOCK_DESIGN)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_64x64.lef
    read_def $design
}
read_spef $::env(CLOCK_SPEF)

# Constraints
# The flow writes its driving cells with the slow library's name, which the fast run doesn't read, so the
# name is dropped and the driving cell is found in whatever library is read.
set file [open $::env(CLOCK_SDC)]
set constraints [regsub -all -- {-library \S+ } [read $file] {}]
close $file
set corner_sdc [file join $::env(CLOCK_WORK) bdof_$corner.sdc]
set file [open $corner_sdc w]
puts -nonewline $file $constraints
close $file
read_sdc $corner_sdc

# Insertion delays are read without the constraints' OCV derates.
unset_timing_derate
set_propagated_clock [all_clocks]

set period [get_property [get_clocks clk] period]
set skew_limit [expr {0.05 * $period}]

# Clock pins of clk
set register_pins {}
set macro_pins {}
foreach cell [all_registers -clock clk -edge_triggered] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
        if {[get_property $cell is_memory]} {
            lappend macro_pins $pin
        } else {
            lappend register_pins $pin
        }
    }
}
if {[llength $register_pins] == 0 || [llength $macro_pins] == 0} {
    error "clock_report: found [llength $register_pins] register and [llength $macro_pins] register file clock pins"
}

# Late arrival of the rising clk edge at each pin
proc arrivals {pins} {
    lmap pin $pins {get_property $pin arrival_max_rise}
}

proc summary {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $low $high $mean [expr {$high - $low}]]
}

set passed 0
set failed 0
proc result {ok text} {
    if {$ok} {
        incr ::passed
        puts "PASS $text"
    } else {
        incr ::failed
        puts "FAIL $text"
    }
}

puts [format "clk at the %s corner: period %.1f ps, %d register and %d register file clock pins" \
          $corner $period [llength $register_pins] [llength $macro_pins]]
puts "Late arrivals of the rising edge in ps, without derates"
puts [format "%-15s %8s %8s %8s %8s" sinks min max mean skew]
lassign [summary [arrivals $register_pins]] low high register_mean skew
puts [format "%-15s %8.1f %8.1f %8.1f %8.1f" registers $low $high $register_mean $skew]
lassign [summary [arrivals $macro_pins]] macro_low macro_high macro_mean macro_skew
puts [format "%-15s %8.1f %8.1f %8.1f %8.1f" "register files" $macro_low $macro_high $macro_mean $macro_skew]
puts [format "Register files lead the registers' mean by %.1f ps on average and %.1f ps at the latest pin" \
          [expr {$register_mean - $macro_mean}] [expr {$register_mean - $macro_high}]]

# Clock-pin slew, for the record
# The specification's limit applies at the typical corner, which sign-off judges, so this corner's slew is
# printed and not judged.
set slews [lmap pin [concat $register_pins $macro_pins] {get_property $pin slew_max_rise}]
if {[llength $slews] == 0 || [lsearch -not -regexp $slews {^[0-9.eE+-]+$}] >= 0} {
    error "clock_report: no rising slew on the clock pins"
}
puts [format "Largest rising slew at a clock pin: %.1f ps" [tcl::mathfunc::max {*}$slews]]

result [expr {$skew <= $skew_limit}] \
    [format "%s: register skew %.1f ps, limit %.1f ps (5%% of the period)" $corner $skew $skew_limit]
result [expr {$macro_high < $register_mean}] \
    [format "%s: latest register file clock pin at %.1f ps, ahead of the registers' mean of %.1f ps" \
         $corner $macro_high $register_mean]

puts "$passed passed, $failed failed"
exit [expr {$failed != 0}]
