# Procedures that the change-list generators share

# Clock tree stays as built
proc keep_clock_tree {block} {
    set tree_cells {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend tree_cells [[$iterm getInst] getName] }
        }
    }
    set_dont_touch [get_cells [lsort -unique $tree_cells]]
}

# Start of a round: the repair's settings, the clock tree kept, the state before any change and the slack
# that the round starts from. Returns the snapshot that write_changes compares against.
proc begin_round {block} {
    if {[info exists ::env(ECO_REPAIR_SETTINGS_TCL)]} {
        uplevel #0 [list source $::env(ECO_REPAIR_SETTINGS_TCL)]
    }
    keep_clock_tree $block
    set before [snapshot $block]
    report_worst_slack -max -digits 4
    report_worst_slack -min -digits 4
    report_tns -digits 4
    return $before
}

# Master and signal nets of every instance
proc snapshot {block} {
    set found {}
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            lappend nets [[$iterm getMTerm] getName] [$net getName]
        }
        dict set found [$inst getName] [list [[$inst getMaster] getName] $nets]
    }
    return $found
}

proc master_before {before name} { lindex [dict get $before $name] 0 }

proc flavour {master} { lindex [split $master _] end }

# Threshold swaps
# Only cells of the same footprint are taken, so no cell moves. A few of them are another drive strength with
# other pin shapes, and apply.tcl routes their nets again. The repair also gives some cells a slower flavour to
# unload a late net. Those are taken back, because they cost slack on paths that sign-off times more
# pessimistically than this session (the scan enable into the clock gates lost 9 ps that way).
proc vt_repair {block before margin_ps} {
    repair_timing -setup -sequence vt_swap -setup_margin $margin_ps -skip_last_gasp -match_cell_footprint
    take_back_slower $block $before
}

proc take_back_slower {block before} {
    set speed {SL 0 L 1 R 2}
    set kept {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        set old [master_before $before $name]
        set new [[$inst getMaster] getName]
        if {$old ne $new && [dict get $speed [flavour $new]] > [dict get $speed [flavour $old]]} {
            replace_cell [get_cells [list $name]] $old
            lappend kept $name
        }
    }
    if {[llength $kept] > 0} { set_dont_touch [get_cells $kept] }
    puts "slower swaps taken back: [llength $kept]"
}

# Change list: a net line for each new net, an add and connect lines for each new cell, a swap line for each
# cell whose master changed, then a move line for each pin on another net
proc write_changes {block before title} {
    set changes [open $::env(ECO_CHANGES) w]
    puts $changes "# $title"
    set known {}
    dict for {name state} $before {
        foreach {pin net} [lindex $state 1] { dict set known $net 1 }
    }
    set added {}
    set swaps {}
    set moves {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend added $inst
            continue
        }
        lassign [dict get $before $name] master nets
        if {[[$inst getMaster] getName] ne $master} {
            lappend swaps [list swap $name $master [[$inst getMaster] getName]]
        }
        foreach {pin net} $nets {
            set now [[$inst findITerm $pin] getNet]
            if {$now eq "NULL"} { error "write_changes: $name/$pin left unconnected" }
            if {[$now getName] ne $net} { lappend moves [list move $name $pin $net [$now getName]] }
        }
    }
    set new_nets {}
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {![dict exists $known [$net getName]]} { dict set new_nets [$net getName] 1 }
        }
    }
    foreach net [dict keys $new_nets] { puts $changes [list net $net] }
    foreach inst $added {
        lassign [$inst getLocation] x y
        puts $changes [list add [$inst getName] [[$inst getMaster] getName] $x $y]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            puts $changes [list connect [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        }
    }
    foreach line [concat $swaps $moves] { puts $changes $line }
    close $changes
    puts "added [llength $added], swaps [llength $swaps], moved pins [llength $moves]"
}

# Load split
# A buffer or inverter on a late path that drives several loads gets a copy of itself, beside the late load,
# from the same input net, and the late load moves to the copy. It stands if the endpoint gains at least 1 ps,
# the summed shortfall of all endpoints under target_ps shrinks by 1 ps, and neither the worst slack nor hold
# below hold_floor_ps gets worse. The copy's nets have no parasitics here, so the routed round has the last
# word.
proc shortfall {target_ps} {
    set sum 0.0
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max $target_ps] {
        set sum [expr {$sum + [get_property $path slack] - $target_ps}]
    }
    return $sum
}

proc split_late_loads {paths target_ps hold_floor_ps prefix} {
    set block [ord::get_db_block]
    set kept 0
    set tried {}
    set wns [sta::worst_slack -max]
    set tns [shortfall $target_ps]
    set hold [sta::worst_slack -min]
    foreach path $paths {
        set end [get_property $path endpoint]
        foreach point [get_property $path points] {
            set load [get_property $point pin]
            if {[get_property $load is_port] || [get_property $load direction] ne "input"} continue
            set net [get_nets -of_objects $load]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} continue
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            set cell_name [get_full_name $cell]
            if {![regexp {^(BUF|INV)} $master] || [dict exists $tried $cell_name]} continue
            if {[[$block findInst $cell_name] isDoNotTouch]} continue
            if {[llength [get_pins -of_objects $net -filter "direction == input"]] < 3} continue
            dict set tried $cell_name 1
            set input_net [get_full_name [get_nets -of_objects [get_pins $cell_name/A]]]
            set before [worst_slack_of [find_timing_paths -path_delay max -corner slow -to $end]]
            set copy ${prefix}_[incr ::split_count]
            set copy_net ${copy}_net
            make_net $copy_net
            make_instance $copy [lindex [get_lib_cells */$master] 0]
            lassign [[$block findInst [get_full_name [get_cells -of_objects $load]]] getLocation] x y
            set inst [$block findInst $copy]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            connect_pin $input_net [get_pins $copy/A]
            connect_pin $copy_net [get_pins $copy/Y]
            set net_name [get_full_name $net]
            disconnect_pin $net_name $load
            connect_pin $copy_net $load
            set after [worst_slack_of [find_timing_paths -path_delay max -corner slow -to $end]]
            set new_wns [sta::worst_slack -max]
            set new_tns [shortfall $target_ps]
            set new_hold [sta::worst_slack -min]
            if {$after >= $before + 1.0 && $new_wns >= $wns - 0.01 && $new_tns >= $tns + 1.0
                && ($new_hold >= $hold_floor_ps || $new_hold >= $hold)} {
                set wns $new_wns
                set tns $new_tns
                set hold $new_hold
                incr kept
                puts [format "split %s: %s beside %s, %.2f to %.2f ps" $cell_name $copy \
                          [get_full_name $load] $before $after]
                break
            }
            puts [format "split %s taken back: %.2f to %.2f ps, worst %.2f to %.2f, shortfall %.2f to %.2f" $cell_name \
                      $before $after $wns $new_wns $tns $new_tns]
            disconnect_pin $copy_net $load
            connect_pin $net_name $load
            disconnect_pin $input_net [get_pins $copy/A]
            disconnect_pin $copy_net [get_pins $copy/Y]
            delete_instance [get_cells $copy]
            delete_net [get_nets $copy_net]
        }
    }
    puts "late loads split off: $kept of [dict size $tried] drivers tried"
}

# Clock leaves
# The buffer that drives a register's clock pin, and the data and clock pins of the registers behind a buffer
proc leaf_registers {leaf} {
    set clocks {}
    set inputs {}
    set net [get_nets -of_objects [get_pins [get_full_name $leaf]/Y]]
    foreach sink [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_full_name [get_cells -of_objects $sink]]
        if {[get_full_name $sink] ne "$cell/CLK"} continue
        lappend clocks $sink
        foreach name {D SI SE} {
            set pin [get_pins -quiet $cell/$name]
            if {$pin ne ""} { lappend inputs $pin }
        }
    }
    return [list $clocks $inputs]
}

proc worst_slack_of {paths} {
    set worst 1e9
    foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
    return $worst
}

# Setup slack into and out of a leaf's registers at the slow corner, hold into and out of them at the fast one
proc leaf_slacks {clocks inputs} {
    list [worst_slack_of [find_timing_paths -path_delay max -corner slow -to $inputs]] \
         [worst_slack_of [find_timing_paths -path_delay max -corner slow -from $clocks]] \
         [worst_slack_of [find_timing_paths -path_delay min -corner fast -to $inputs]] \
         [worst_slack_of [find_timing_paths -path_delay min -corner fast -from $clocks]]
}

# Clock leaves of the core clock that drive a register at either end of a path under target_ps at the slow
# corner. The csr_clk flops are left out by the leaf buffers' names.
proc late_clock_leaves {target_ps} {
    set leaves {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $target_ps] {
        foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
            if {[get_property $end is_port]} continue
            set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
            if {$clock_pin eq ""} continue
            set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
            if {$driver eq ""} continue
            set leaf [get_full_name [get_cells -of_objects $driver]]
            if {[string match clkbuf_leaf_*__* $leaf]} { lappend leaves $leaf }
        }
    }
    return [lsort -unique $leaves]
}

# Useful skew
# A leaf whose registers capture late paths but launch paths with slack in hand gets a smaller buffer, so
# its clock comes later; one whose launches are the late side gets a larger one. A step stands only if it
# raises the worse side and leaves hold both ways at least hold_floor_ps.
proc skew_leaves {leaves sizes hold_floor_ps} {
    set steps 0
    foreach leaf $leaves {
        set cell [get_cells $leaf]
        lassign [leaf_registers $cell] clocks inputs
        if {[llength $clocks] == 0} continue
        foreach pass {1 2} {
            lassign [leaf_slacks $clocks $inputs] capture launch hold_in hold_out
            set master [get_property $cell ref_name]
            puts [format "leaf %s %s: capture %.2f launch %.2f hold in %.2f out %.2f" $leaf $master \
                      $capture $launch $hold_in $hold_out]
            set index [lsearch -exact $sizes $master]
            if {$index < 0 || min($capture, $launch) >= 0} break
            set next [expr {$capture < $launch ? $index - 1 : $index + 1}]
            if {$next < 0 || $next >= [llength $sizes]} break
            replace_cell $cell [lindex $sizes $next]
            lassign [leaf_slacks $clocks $inputs] new_capture new_launch new_hold_in new_hold_out
            if {min($new_capture, $new_launch) <= min($capture, $launch) + 0.5
                || min($new_hold_in, $new_hold_out) < $hold_floor_ps} {
                puts [format "leaf %s as %s: capture %.2f launch %.2f hold in %.2f out %.2f, taken back" $leaf \
                          [lindex $sizes $next] $new_capture $new_launch $new_hold_in $new_hold_out]
                replace_cell $cell $master
                break
            }
            incr steps
        }
    }
    puts "clock leaves resized: $steps steps"
}

# Larger drives on late paths
# Each cell on a path under target_ps tries the next larger drive of its function and flavour. The change
# stands if the path's endpoint gains and neither the worst slack nor the total gets worse, nor hold below
# hold_floor_ps where one is given.
proc larger_master {master} {
    if {![regexp {^(.*?)x[0-9a-z]+_ASAP7_75t_(SL|L|R)$} $master -> function flavour]} { return "" }
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    set best ""
    foreach lib_cell [get_lib_cells */${function}x*_ASAP7_75t_$flavour] {
        set name [get_name $lib_cell]
        if {$name eq $best} continue
        if {![regexp "^${function}x\[0-9\]+f?_ASAP7_75t_$flavour\$" $name]} continue
        set other [get_property $lib_cell area]
        if {$other > $area && ($best eq "" || $other < $best_area)} {
            set best $name
            set best_area $other
        }
    }
    return $best
}

proc upsize_paths {count {target_ps 0} {hold_floor_ps ""}} {
    set tried {}
    set kept 0
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 \
                      -slack_max $target_ps] {
        set end [get_property $path endpoint]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $tried $name] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [get_property $cell ref_name]]} continue
            dict set tried $name 1
            set master [get_property $cell ref_name]
            set larger [larger_master $master]
            if {$larger eq ""} continue
            set before [worst_slack_of [find_timing_paths -path_delay max -corner slow -to $end]]
            replace_cell $cell $larger
            set after [worst_slack_of [find_timing_paths -path_delay max -corner slow -to $end]]
            set new_wns [sta::worst_slack -max]
            set new_tns [sta::total_negative_slack -max]
            set hold_lost 0
            if {$hold_floor_ps ne ""} {
                set new_hold [sta::worst_slack -min]
                set hold_lost [expr {$new_hold < $hold_floor_ps && $new_hold < $hold}]
            }
            if {$after < $before + 0.3 || $new_wns < $wns - 0.01 || $new_tns < $tns - 0.01 || $hold_lost} {
                replace_cell $cell $master
            } else {
                set wns $new_wns
                set tns $new_tns
                if {$hold_floor_ps ne ""} { set hold $new_hold }
                incr kept
            }
        }
    }
    puts "larger drives kept: $kept of [dict size $tried] tried"
}

# Faster flavours on late paths
# Each LVT or RVT cell on a path under target_ps, its capture register too, tries its SLVT twin, which has
# the same footprint. The swap stands if the path's endpoint gains and neither the worst slack nor the total
# gets worse, nor hold below hold_floor_ps.
proc swap_paths {count target_ps hold_floor_ps} {
    set tried {}
    set kept 0
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 \
                      -slack_max $target_ps] {
        set end [get_property $path endpoint]
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            lappend cells [get_cells -of_objects $pin]
        }
        if {![get_property $end is_port]} { lappend cells [get_cells -of_objects $end] }
        foreach cell $cells {
            set name [get_full_name $cell]
            set master [get_property $cell ref_name]
            if {[dict exists $tried $name] || ![regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL faster]} continue
            dict set tried $name 1
            if {[[[ord::get_db_block] findInst $name] isDoNotTouch]} continue
            if {[get_lib_cells -quiet */$faster] eq ""} continue
            set before [worst_slack_of [find_timing_paths -path_delay max -corner slow -to $end]]
            replace_cell $cell $faster
            set after [worst_slack_of [find_timing_paths -path_delay max -corner slow -to $end]]
            set new_wns [sta::worst_slack -max]
            set new_tns [sta::total_negative_slack -max]
            set new_hold [sta::worst_slack -min]
            if {$after < $before + 0.2 || $new_wns < $wns - 0.01 || $new_tns < $tns - 0.01
                || ($new_hold < $hold_floor_ps && $new_hold < $hold)} {
                replace_cell $cell $master
            } else {
                set wns $new_wns
                set tns $new_tns
                set hold $new_hold
                incr kept
            }
        }
    }
    puts "faster flavours kept: $kept of [dict size $tried] tried"
}

# Useful skew, every size
# Each leaf with a side under target_ps takes the buffer size that gives the best of its worse side, among
# all sizes that leave hold both ways at least hold_floor_ps, if that beats its own by least_gain_ps. With
# in_place, no size is wider than the buffer's own, so that the leaf keeps its place.
proc skew_leaves_best {leaves sizes hold_floor_ps {target_ps 0} {least_gain_ps 0.5} {in_place 0}} {
    set db [ord::get_db]
    set steps 0
    foreach leaf $leaves {
        set cell [get_cells $leaf]
        lassign [leaf_registers $cell] clocks inputs
        if {[llength $clocks] == 0} continue
        set master [get_property $cell ref_name]
        set width [[$db findMaster $master] getWidth]
        lassign [leaf_slacks $clocks $inputs] capture launch hold_in hold_out
        if {min($capture, $launch) >= $target_ps} continue
        set best $master
        set best_slack [expr {min($capture, $launch) + $least_gain_ps}]
        foreach size $sizes {
            if {$size eq $master || ($in_place && [[$db findMaster $size] getWidth] > $width)} continue
            replace_cell $cell $size
            lassign [leaf_slacks $clocks $inputs] new_capture new_launch new_hold_in new_hold_out
            puts [format "leaf %s as %s: capture %.2f launch %.2f hold in %.2f out %.2f" $leaf $size \
                      $new_capture $new_launch $new_hold_in $new_hold_out]
            if {min($new_capture, $new_launch) > $best_slack && min($new_hold_in, $new_hold_out) >= $hold_floor_ps} {
                set best $size
                set best_slack [expr {min($new_capture, $new_launch)}]
            }
        }
        replace_cell $cell $best
        if {$best ne $master} { incr steps }
        puts [format "leaf %s: %s, was %s (capture %.2f launch %.2f)" $leaf $best $master $capture $launch]
    }
    puts "clock leaves resized: $steps"
}

# Scan flops with the shortest scan enable setup
# A scan flop at the end of a path from scan_en under target_ps becomes the SLVT x4 one, whose scan enable
# setup is about 12 ps under the x3's at SS. It stands if the path gains and neither the worst slack, the
# total nor hold below hold_floor_ps gets worse.
proc fast_enable_flops {target_ps hold_floor_ps} {
    set fastest SDFHx4_ASAP7_75t_SL
    set kept 0
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
                      -from [get_ports scan_en] -slack_max $target_ps] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![string match SDFH* $master] || $master eq $fastest} continue
        set before [get_property $path slack]
        replace_cell $cell $fastest
        set after [worst_slack_of [find_timing_paths -path_delay max -corner slow -to $pin]]
        set new_wns [sta::worst_slack -max]
        set new_tns [sta::total_negative_slack -max]
        set new_hold [sta::worst_slack -min]
        if {$after < $before + 0.5 || $new_wns < $wns - 0.01 || $new_tns < $tns - 0.01
            || ($new_hold < $hold_floor_ps && $new_hold < $hold)} {
            replace_cell $cell $master
        } else {
            set wns $new_wns
            set tns $new_tns
            set hold $new_hold
            incr kept
        }
    }
    puts "scan flops with the fastest scan enable: $kept"
}

# Sizes and flavours along every path under the margin with hold kept at 3 ps, twice, then useful skew at
# the core clock's leaves of what is still under it, loaded leaves among them
proc close_late_paths {margin} {
    foreach pass {1 2} {
        swap_paths 600 $margin 3
        upsize_paths 600 $margin 3
        report_worst_slack -max -digits 4
    }
    set leaves [late_clock_leaves $margin]
    puts "clock leaves of paths under $margin ps: [llength $leaves]"
    if {[llength $leaves]} {
        unset_dont_touch [get_cells $leaves]
        skew_leaves_best $leaves {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
            BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} 3 $margin 0.3 1
        set_dont_touch [get_cells $leaves]
        report_worst_slack -max -digits 4
    }
}
