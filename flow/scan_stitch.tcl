# Scan chains for bdof, stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 15
set register_chain 15
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]

# Clock source of a register
# Walks back from a clock pin through clock gates, buffers and inverters to the port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs $pin }
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set inputs [list [$inst findITerm CLK]]
        }
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Scan flops by clock
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} continue
    if {![string match SDFH* $master]} {
        error "scan_stitch: [$inst getName] ($master) is not a rising-edge scan flop"
    }
    set name [$inst getName]
    if {[regexp {^u_rst_(core|port|csr|pt)[./]} $name] || [regexp {(^|[./])u_[A-Za-z0-9_]*sync[A-Za-z0-9_]*[./]} $name]} {
        error "scan_stitch: synchronizer flop $name is a scan flop"
    }
    lassign [$inst getLocation] x y
    set entry [list $x $y $inst]
    switch -- [clock_port [$inst findITerm CLK]] {
        clk { lappend core_flops $entry }
        csr_clk { lappend register_flops $entry }
        default { error "scan_stitch: no clock port found for $name" }
    }
}

# Order along a band
# Columns run west to east and the chain snakes up and down them, so that it starts near the scan inputs on
# the west edge and ends near the scan outputs on the east edge. The column width that makes the snake
# shortest is sqrt(3 W H / N) for N flops in a band W wide and H high.
proc snake {flops} {
    set xs [lmap entry $flops {lindex $entry 0}]
    set ys [lmap entry $flops {lindex $entry 1}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set column [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $flops]))}]
    set west [tcl::mathfunc::min {*}$xs]
    set keyed {}
    foreach entry $flops {
        lassign $entry x y inst
        set index [expr {int(($x - $west) / $column)}]
        set key [expr {$index % 2 ? -$y : $y}]
        lappend keyed [list $index $key $x $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
    return [lmap entry $ordered {lindex $entry 3}]
}

# Bands of equal count
# The clk flops are cut into horizontal bands, south to north, with lengths that differ by one at most.
set core_flops [lsort -integer -index 1 [lsort -integer -index 0 $core_flops]]
set total [llength $core_flops]
set bands {}
set start 0
for {set band 0} {$band < $core_chains} {incr band} {
    set end [expr {($band + 1) * $total / $core_chains}]
    lappend bands [snake [lrange $core_flops $start [expr {$end - 1}]]]
    set start $end
}

# Chains by scan input
# Bands go to the chains in the order of their scan inputs on the west edge, south first.
set ranked {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    lassign [$bterm getFirstPinLocation] found x y
    lappend ranked [list $chain $y]
}
set chains [dict create]
foreach entry [lsort -integer -index 1 $ranked] band $bands {
    dict set chains [lindex $entry 0] [list clk $band]
}
dict set chains $register_chain [list csr_clk [snake $register_flops]]

# Stitching
# A scan input gets a buffer at its pin, and the last flop drives its scan output through a buffer that takes
# the place of the tie cell from synthesis.
proc signal_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc place_near {inst bterm} {
    lassign [$bterm getFirstPinLocation] found x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set summary {}
set order {}
dict for {chain entry} $chains {
    lassign $entry clock flops
    if {[llength $flops] == 0} { error "scan_stitch: chain $chain has no flops" }

    set input [$block findBTerm "scan_in\[$chain\]"]
    set input_net [$input getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $input_net
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_${chain}_buffer"]
    place_near $buffer $input
    [$buffer findITerm A] connect $input_net
    set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$buffer findITerm Y] connect $previous

    set position 0
    foreach inst $flops {
        set scan_in [$inst findITerm SI]
        $scan_in disconnect
        $scan_in connect $previous
        set previous [signal_net [$inst findITerm QN] "[$inst getName]_scan_out"]
        lappend order [list $chain $position [string map {\\ {}} [$inst getName]]]
        incr position
    }

    set output [$block findBTerm "scan_out\[$chain\]"]
    set output_net [$output getNet]
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block "scan_out\[$chain\]"]
        $output connect $output_net
    }
    foreach iterm [$output_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach pin [$tie getITerms] {
            if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $tie }
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_${chain}_buffer"]
    place_near $buffer $output
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output_net

    set length [llength $flops]
    lappend summary [list $chain $clock "scan_in\[$chain\]" "scan_out\[$chain\]" $length \
                         [expr {$length % 2 ? "inverting" : "non-inverting"}] \
                         [string map {\\ {}} [[lindex $flops 0] getName]] \
                         [string map {\\ {}} [[lindex $flops end] getName]]]
}

# Chain map
# Every SDFH stage drives the next from QN, so a chain with an odd number of flops shifts out the complement.
if {[info exists ::env(SCAN_CHAIN_MAP)]} {
    set map_file $::env(SCAN_CHAIN_MAP)
} else {
    set map_file $::env(RESULTS_DIR)/scan_chains.txt
}
file mkdir [file dirname $map_file]
set map [open $map_file w]
puts $map "# chain clock scan_in scan_out length polarity first_flop last_flop"
foreach row [lsort -integer -index 0 $summary] {
    puts $map [join $row "\t"]
}
close $map
set map [open [file rootname $map_file]_order.tsv w]
puts $map "# chain position flop (position 0 is next to scan_in)"
foreach row [lsort -integer -index 0 $order] {
    puts $map [join $row "\t"]
}
close $map

set lengths [lmap row [lsort -integer -index 0 $summary] {lindex $row 4}]
puts "Scan stitch: [llength $summary] chains, lengths $lengths, map in $map_file"
