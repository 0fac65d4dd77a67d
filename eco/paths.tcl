# Failing setup paths of a routed database at the slow corner, with the cells on each, for the round records

source [file join [file dirname [info script]] load.tcl]

set out [open $::env(ECO_PATHS) w]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max 0]
foreach path $paths {
    puts $out [join [list path [get_full_name [get_property $path startpoint]] \
                         [get_full_name [get_property $path endpoint]] [get_property $path slack]] \t]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        puts $out [join [list cell [get_full_name $cell] [get_property $cell ref_name]] \t]
    }
}
close $out
puts "failing paths written: [llength $paths]"
