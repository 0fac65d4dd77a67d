# bdof clock tree: register file branch, trunk rule and timing repair

set block [ord::get_db_block]
set db [ord::get_db]
set tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set lead_ps 60.0
set lead_tolerance_ps 10.0

# Clock arrival at a pin, midway between early and late, at one corner
proc arrival_ps {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts_post: no rising clk arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

proc macro_arrivals {corner} {
    lmap entry $::macro_clock_pins {
        lassign $entry name pin
        arrival_ps [get_pins "[string map {\\ {}} $name]/$pin"] $corner
    }
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Register file branch
# The register files get their own tree off the clock port, in parallel with the register tree. It should
# arrive about 60 ps before the registers' mean, so the read path gains that time and the macros' 55 ps
# input hold is met by skew rather than by hold buffers.
set port_net [[$block findBTerm clk] getNet]
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set macro_net [odb::dbNet_create $block clk_macro]
set branch_root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clk_macro_root]
$branch_root setLocation $pin_x [expr {$pin_y + 2000}]
$branch_root setPlacementStatus PLACED
[$branch_root findITerm A] connect $port_net
[$branch_root findITerm Y] connect $macro_net
foreach entry $::macro_clock_pins {
    lassign $entry name pin
    [[$block findInst $name] findITerm $pin] connect $macro_net
}
clock_tree_synthesis -clk_nets clk_macro -buf_list $tree_cells -apply_ndr none

# Scan enable tree
# Placement's repair leaves scan_en as chains of buffers and inverter pairs some 14 levels deep, and the
# repair after the tree adds about 3,000 more to them. The chains are taken out, and every SE pin gets a
# tree of the same depth. Clusters follow the same snake as the scan chains.
proc snake_order {items fanout} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set west [tcl::mathfunc::min {*}$xs]
    set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $west) * double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
    set column [expr {max(1000.0, sqrt($fanout * $area / [llength $items]))}]
    set keyed [lmap item $items {
        lassign $item x y
        set index [expr {int(($x - $west) / $column)}]
        list $index [expr {$index % 2 ? -$y : $y}] {*}$item
    }]
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lrange $entry 2 end}
}

# Clock port behind a clock pin, through the tree's buffers and the clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set next "NULL"
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            set inst [$pin getInst]
            set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
            if {$input ne "NULL"} { set next [$input getNet] }
        }
        set net $next
    }
    return ""
}

proc enable_level {items fanout master level} {
    set block [ord::get_db_block]
    set drivers {}
    set ordered [snake_order $items $fanout]
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
        set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
        set index [expr {$first / $fanout}]
        set net [odb::dbNet_create $block "scan_en_${level}_$index"]
        set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
        set sum_x 0
        set sum_y 0
        foreach item $group {
            lassign $item x y iterm
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        lappend drivers [list $x $y [$buffer findITerm A]]
    }
    return $drivers
}

set enable_root [[$block findBTerm scan_en] getNet]
set port_loads [$enable_root getITerms]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    set enable_root [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
set level [list [list $enable_root 0]]
set old_cells {}
set old_nets {}
set enable_loads {}
while {[llength $level]} {
    set next {}
    foreach entry $level {
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                lappend old_cells $inst
                set parity [expr {[regexp {INV} $master] ? !$inverted : $inverted}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] $parity]
                        lappend old_nets [$output getNet]
                    }
                }
            } elseif {$inverted} {
                error "cts_post: [$inst getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
            } else {
                lassign [$inst getLocation] x y
                lappend enable_loads [list $x $y $iterm]
            }
        }
    }
    set level $next
}
foreach item $enable_loads {
    [lindex $item 2] disconnect
}
foreach inst $old_cells {
    odb::dbInst_destroy $inst
}
foreach net [lsort -unique $old_nets] {
    odb::dbNet_destroy $net
}

# The register port's flops run on csr_clk, and scan_en reaches them under the crossing bound of one clk
# period that ignores latency, which leaves no time for the full tree. They get one level of their own.
set core_loads {}
set register_loads {}
foreach item $enable_loads {
    set clock_pin [[[lindex $item 2] getInst] findITerm CLK]
    if {$clock_pin ne "NULL" && [clock_source $clock_pin] eq "csr_clk"} {
        lappend register_loads $item
    } else {
        lappend core_loads $item
    }
}
set items [enable_level $core_loads 16 [$db findMaster BUFx4_ASAP7_75t_L] 1]
for {set tree_level 2} {[llength $items] > 8} {incr tree_level} {
    set items [enable_level $items 8 [$db findMaster BUFx8_ASAP7_75t_L] $tree_level]
}
if {[llength $register_loads]} {
    lappend items {*}[enable_level $register_loads 16 [$db findMaster BUFx4_ASAP7_75t_L] 0]
}
foreach item $items {
    [lindex $item 2] connect $enable_root
}
puts "Clock tree: scan_en rebuilt, [llength $old_cells] chain cells out, [llength $core_loads] pins in\
      [expr {$tree_level - 1}] levels and [llength $register_loads] csr_clk pins in one"

# Constraints again, with the tree in place
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(BDOF_IMPL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Trunk rule
# Nets that drive only tree cells get double width and spacing on M5 to M7. The router writes every such
# segment as a taper at default width, so the trunk is not wider in the layout. The rule stays because the
# routed base depends on it: without it the same inputs route to another layout (164,410 components
# against 165,816), and the frozen base must rebuild bit for bit.
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set tree_only 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set tree_only 0 }
    }
    if {$loads == 0 || !$tree_only} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
}

# Timing repair
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
    source $::env(REPAIR_SETTINGS_TCL)
}
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Branch delay
# Buffers in front of the branch root hold it back while it leads the registers by more than 70 ps at the
# slow corner. A shorter lead is left alone, because delaying the register tree would delay every clk
# input's reference too, and scan_en's path into the csr_clk flops can't afford that. This follows the
# repair, which moves the registers' mean by resizing flops.
set delays 0
for {set step 0} {$step < 12} {incr step} {
    set register_mean [mean_clock_arrival clk slow]
    set lead [expr {$register_mean - [mean [macro_arrivals slow]]}]
    puts [format "Clock tree: register files lead the registers' mean (%.1f ps) by %.1f ps" $register_mean $lead]
    if {$lead <= $lead_ps + $lead_tolerance_ps} break
    set location [lmap coordinate [$branch_root getLocation] {expr {$coordinate / double([$block getDbUnitsPerMicron])}}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins clk_macro_root/A] \
        -buffer_name clk_macro_delay -net_name clk_macro_delayed -location $location
    estimate_parasitics -placement
    incr delays
}
if {$lead < 0} {
    error "cts_post: the register files' branch arrives [format %.1f [expr {-$lead}]] ps after the registers"
}
if {$delays > 0} {
    repair_timing_helper
    detailed_placement
    estimate_parasitics -placement
}
check_placement -verbose

# Clock report
set slow_arrivals [macro_arrivals slow]
set fast_arrivals [macro_arrivals fast]
set report [open $::env(REPORTS_DIR)/4_clock_tree.txt w]
foreach corner {slow fast} arrivals [list $slow_arrivals $fast_arrivals] {
    set registers [mean_clock_arrival clk $corner]
    puts $report [format "%s: registers' mean %.1f ps, register files %.1f to %.1f ps (mean %.1f), lead %.1f ps" \
                      $corner $registers [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
                      [mean $arrivals] [expr {$registers - [mean $arrivals]}]]
}
puts $report "trunk nets at double width and spacing: $trunks"

# Scan enable tree
set level [list [[$block findBTerm scan_en] getNet]]
set depth 0
set enable_buffers 0
set enable_pins 0
while {[llength $level]} {
    set next {}
    foreach net $level {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                incr enable_pins
                continue
            }
            incr enable_buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
    }
    set level $next
    incr depth
}
set enable_path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay max -sort_by_slack] 0]
puts $report [format "scan_en: %d pins behind %d buffers and inverters in %d levels, worst slack %.1f ps" \
                  $enable_pins $enable_buffers [expr {$depth - 1}] [get_property $enable_path slack]]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
                  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
close $report
puts "Clock tree: [string trim [read [set file [open $::env(REPORTS_DIR)/4_clock_tree.txt]]]]"
close $file
