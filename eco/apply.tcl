# Lays an ECO change list on a routed bdof database, places and routes what it touched

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

remove_fillers
global_route -start_incremental

# Change list
# Each line names the state that it expects, so a list meets only the database that it was written for.
set reshaped {}
set rewired {}
set lines 0
set list_file [open $::env(ECO_CHANGES)]
while {[gets $list_file line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    incr lines
    switch [lindex $line 0] {
        swap {
            lassign $line kind name old new
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "apply: no instance $name" }
            set master [$inst getMaster]
            if {[$master getName] ne $old} { error "apply: $name is [$master getName], not $old" }
            replace_cell [get_cells [list $name]] $new
            if {[pin_shapes $master] ne [pin_shapes [$db findMaster $new]]} { lappend reshaped $inst }
        }
        move {
            lassign $line kind name pin old_net new_net
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "apply: no instance $name" }
            set iterm [$inst findITerm $pin]
            if {[[$iterm getNet] getName] ne $old_net} { error "apply: $name/$pin is not on $old_net" }
            disconnect_pin $old_net [get_pins [list $name/$pin]]
            connect_pin $new_net [get_pins [list $name/$pin]]
            lappend rewired $old_net $new_net
        }
        net {
            lassign $line kind name
            if {[$block findNet $name] ne "NULL"} { error "apply: net $name exists" }
            make_net $name
            lappend rewired $name
        }
        add {
            lassign $line kind name master x y
            if {[$block findInst $name] ne "NULL"} { error "apply: instance $name exists" }
            make_instance $name [lindex [get_lib_cells */$master] 0]
            set inst [$block findInst $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend reshaped $inst
        }
        connect {
            lassign $line kind name pin net
            connect_pin $net [get_pins [list $name/$pin]]
            lappend rewired $net
        }
        default { error "apply: unknown change: $line" }
    }
}
close $list_file
puts "changes $lines, cells with new pin shapes [llength $reshaped]"

# Legal places for the changed cells alone
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $reshaped $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set before {}
foreach inst $reshaped { dict set before [$inst getName] [$inst getLocation] }
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
set moved 0
foreach inst $reshaped {
    if {[$inst getLocation] ne [dict get $before [$inst getName]]} { incr moved }
}
puts "changed cells moved by legalization: $moved"
check_placement -verbose

# Wires of every net whose pins changed
set nets $rewired
foreach inst $reshaped {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend nets [$net getName] }
    }
}
set nets [lsort -unique $nets]
foreach name $nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "nets routed again: [llength $nets]"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
if {[check_antennas] > 0} {
    repair_antennas
    detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Constraints at the revision's period, for the final report
set ::clock_tree_built 1
read_sdc $::env(BDOF_IMPL_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(ECO_OUT_SDC)
write_db $::env(ECO_OUT_ODB)
