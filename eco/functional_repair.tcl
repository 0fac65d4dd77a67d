# Functional round's timing repair at the grade's period, timed with the parasitics that sign-off extracted
# from the patched layout. Writes the change list that apply.tcl lays on it.
if {![info exists margin]} {
    set margin $::env(ECO_SETUP_MARGIN_PS)
}

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] lists.tcl]
set block [ord::get_db_block]
set before [begin_round $block]
if {[info exists ::env(FUNCTIONAL_REPAIR_SETTINGS_TCL)]} {
    source $::env(FUNCTIONAL_REPAIR_SETTINGS_TCL)
}
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 4

# Long nets of the patch
# The block's count crosses from the output stage to the output buffer and from there to the register block,
# some 100 to 200 um. Each new net whose loads lie further than reach_um from its driver gets a chain of
# buffers along the way, one every reach_um, the last beside its far loads.
proc buffer_long_nets {pattern reach_um buffer} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set chains 0
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver ""
        set far {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![regexp $pattern [[$driver getInst] getName]]} continue
        lassign [$driver getAvgXY] found dx dy
        set sx 0.0
        set sy 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            if {(abs($x - $dx) + abs($y - $dy)) / double($units) > $reach_um} {
                lappend far [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
        }
        if {[llength $far] == 0} continue
        set lx [expr {$sx / [llength $far]}]
        set ly [expr {$sy / [llength $far]}]
        set steps [expr {int((abs($lx - $dx) + abs($ly - $dy)) / double($units) / $reach_um)}]
        set loads $far
        for {set step $steps} {$step >= 1} {incr step -1} {
            set share [expr {double($step) / ($steps + 1)}]
            set x [expr {($dx + $share * ($lx - $dx)) / $units}]
            set y [expr {($dy + $share * ($ly - $dy)) / $units}]
            set inst [insert_buffer -buffer_cell $buffer -load_pins $loads -location [list $x $y] \
                          -buffer_name functional_long -net_name functional_long_net]
            set loads [get_pins -of_objects [get_cells [get_name $inst]] -filter "direction == input"]
            incr added
        }
        incr chains
    }
    puts "long nets buffered: $chains, buffers $added"
}

set new_cells {^(eco_reinterp_|u_csr\.reinterp|u_outbuf\.(reinterp_slot_q|sent_reinterp)|u_output\.(block_reinterp|reinterp_count_q|row_started_q))}
buffer_long_nets $new_cells 45 BUFx4f_ASAP7_75t_L
report_worst_slack -max -digits 4

# Late paths
# The patch's long nets (the block's count from the output buffer to the register block, the write select
# and the reset copies) are buffered and sized first, then sizes and flavours go along every path under the
# margin with hold kept at 3 ps.
repair_timing -setup -setup_margin $margin -skip_last_gasp
report_worst_slack -max -digits 4
close_late_paths $margin

# Hold, where the new sinks or the repair left a miss
if {[sta::worst_slack -min] < 0.001} {
    repair_timing -hold -hold_margin 1 -skip_last_gasp
}

report_worst_slack -min -digits 4
report_tns -digits 4
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 4
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 4

write_changes $block $before "functional round's repair on $::env(FUNCTIONAL_GRADE), written by eco/functional_repair.tcl"
