# bdof pins by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set middle [expr {$die_height / 2}]
set centre [expr {$die_width / 2}]

proc span {edge low high} {
    format "%s:%.3f-%.3f" $edge $low $high
}

# West edge
# Command, register port and test pins share the upper half, command highest, next to the command queue.
set_io_pin_constraint -region [span left [expr {0.80 * $die_height}] [expr {0.97 * $die_height}]] \
    -pin_names [get_ports {cmd_valid cmd_ready cmd_data[*]}]
set_io_pin_constraint -region [span left [expr {0.62 * $die_height}] [expr {0.80 * $die_height}]] \
    -pin_names [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*] csr_clk csr_rst_n}]
set_io_pin_constraint -region [span left [expr {0.52 * $die_height}] [expr {0.62 * $die_height}]] \
    -pin_names [get_ports {scan_en test_mode scan_in[*]}]
set_io_pin_constraint -region [span left [expr {0.02 * $die_height}] [expr {0.49 * $die_height}]] \
    -pin_names [get_ports {pt_in_valid pt_in_data[*] pt_rst_n}]

# East edge
set_io_pin_constraint -region [span right [expr {0.02 * $die_height}] [expr {0.49 * $die_height}]] \
    -pin_names [get_ports {pt_out_valid pt_out_data[*]}]
set_io_pin_constraint -region [span right [expr {0.52 * $die_height}] [expr {0.62 * $die_height}]] \
    -pin_names [get_ports {scan_out[*]}]

# North edge
# Each fetch port sits over its own macros, found by name, so the pins follow the macro row.
foreach store {ref0 pred0 pred1 ref1} {
    set low $die_width
    set high 0.0
    foreach inst [$block getInsts] {
        if {![regexp "^u_${store}_bank\[0-9\]+\[./\]u_macro\$" [$inst getName]]} continue
        set box [$inst getBBox]
        set low [expr {min($low, [$box xMin] / double($dbu))}]
        set high [expr {max($high, [$box xMax] / double($dbu))}]
    }
    set_io_pin_constraint -region [span top $low $high] \
        -pin_names [get_ports "fetch_${store}_valid fetch_${store}_ready fetch_${store}_data\[*\]"]
}

# South edge
# Clock and reset enter at the centre, with the output port around them.
set_io_pin_constraint -region [span bottom [expr {$centre - 1.0}] [expr {$centre + 1.0}]] \
    -pin_names [get_ports {clk rst_n}]
set_io_pin_constraint -region [span bottom [expr {$centre - 25.0}] [expr {$centre + 25.0}]] \
    -pin_names [get_ports {out_valid out_ready out_data[*]}]

# The pass-through pins need M4 and M6, the layers of their band, to fit in half an edge.
place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 2.0
