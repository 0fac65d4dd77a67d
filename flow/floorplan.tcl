# bdof macro row, output macros and pass-through band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Outline
# The flow sized the core from the synthesized cells and macros at the starting utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Floorplan: core %.1f x %.1f um (%.2f:1), cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
          $core_width $core_height [expr {$core_width / $core_height}] $cell_area $macro_area \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Grid for macro edges
set site_width 0.054
set row_height 0.270
set north_band 5.0
set pass_band 25.0

# Macros by name
set tiles {}
set outputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {^u_(ref0|pred0|pred1|ref1)_bank([0-9]+)[./]u_macro$} [$inst getName] -> store bank]} {
        lappend tiles [list [lsearch {ref0 pred0 pred1 ref1} $store] $bank $inst]
    } elseif {[regexp {^u_out_bank([0-9]+)[./]u_macro$} [$inst getName] -> bank]} {
        lappend outputs [list $bank $inst]
    }
}
set tiles [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $tiles]] {lindex $entry 2}]
set outputs [lmap entry [lsort -integer -index 0 $outputs] {lindex $entry 1}]
if {[llength $tiles] != 18 || [llength $outputs] != 2} {
    error "floorplan: found [llength $tiles] tile macros and [llength $outputs] output macros, expected 18 and 2"
}

set macro_master [[lindex $tiles 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# Tile macro row
# Pairs stand back to back (R0 then MY), so two pin edges face each other across every channel, and the
# channels at both ends face the west and east edges. What width the macros leave is shared out evenly.
# place_macro moves each macro slightly (the tile row by 0.27 um) so that its M4 pins lie on tracks.
# With -exact they lay between tracks, and global routing stopped with no access point on any of them.
set pair_count [expr {[llength $tiles] / 2}]
set channel [expr {($core_width - [llength $tiles] * $macro_width) / ($pair_count + 1)}]
set channel [expr {floor($channel / $site_width) * $site_width}]
set row_top [expr {$core_y0 + floor(($core_height - $north_band) / $row_height) * $row_height}]
set row_y [expr {$row_top - $macro_height}]
puts [format "Floorplan: %d tile macros at y %.2f, channels %.2f um" [llength $tiles] $row_y $channel]

for {set pair 0} {$pair < $pair_count} {incr pair} {
    set x [expr {$core_x0 + ($pair + 1) * $channel + 2 * $pair * $macro_width}]
    place_macro -macro_name [[lindex $tiles [expr {2 * $pair}]] getName] -location [list $x $row_y] -orientation R0
    place_macro -macro_name [[lindex $tiles [expr {2 * $pair + 1}]] getName] \
        -location [list [expr {$x + $macro_width}] $row_y] -orientation MY
}

# Output macros
# The two output banks face each other across one channel at the south centre, right above the
# pass-through band, so the output port logic and the out_* pins sit below and between their pin edges.
set centre [expr {$core_x0 + round($core_width / 2 / $site_width) * $site_width}]
set output_y [expr {$core_y0 + ceil(($pass_band + 1.0) / $row_height) * $row_height}]
place_macro -macro_name [[lindex $outputs 0] getName] \
    -location [list [expr {$centre - $channel / 2 - $macro_width}] $output_y] -orientation MY
place_macro -macro_name [[lindex $outputs 1] getName] \
    -location [list [expr {$centre + $channel / 2}] $output_y] -orientation R0

foreach inst [concat $tiles $outputs] {
    $inst setPlacementStatus FIRM
}

# Pass-through band
# The 512 coefficient wires run west to east along the south edge, and cells may fill the band only to
# half, which leaves room for the output port logic and part of the output stage. The detailed placer
# takes a partial blockage as a full one, so every other pair of rows in the band is blocked instead,
# and those rows are removed, so that no tap or endcap lands under a blockage.
set band_rows [expr {int(round($pass_band / $row_height))}]
set blocked {}
for {set row 2} {$row + 2 <= $band_rows} {incr row 4} {
    set low [expr {$core_y0 + $row * $row_height}]
    set high [expr {$low + 2 * $row_height}]
    create_blockage -region [list $core_x0 $low $core_x1 $high]
    lappend blocked [expr {round($low * $dbu)}] [expr {round($high * $dbu)}]
}
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    foreach {low high} $blocked {
        if {$y >= $low && $y < $high} {
            odb::dbRow_destroy $row
            break
        }
    }
}
