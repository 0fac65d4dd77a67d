# Port timing of the routed bdof at one corner, for comparison with its timing view

set corner $::env(VIEW_CORNER)

# Libraries of this corner alone
set process [dict get {ss SS tt TT ff FF} $corner]
source flow/corner_libraries.tcl
read_corner_libraries $process

# Routed design under the constraints that its view was written from
read_db $::env(VIEW_DATABASE)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# A timing view leaves clock uncertainty to the top.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Sampled ports
# Valid, ready and the end bits of each bus, with the reserved command bits 63 to 42 left out because they
# reach no register. Scan chain 15 runs on csr_clk like the register port.
set core_ports {
    cmd_valid cmd_data[0] cmd_data[41] cmd_ready
    fetch_ref0_valid fetch_ref0_data[0] fetch_ref0_ready fetch_pred0_data[125] fetch_pred1_valid
    fetch_pred1_ready fetch_ref1_data[119]
    out_ready out_valid out_data[0] out_data[39]
    pt_in_valid pt_in_data[0] pt_in_data[511] pt_out_valid pt_out_data[0] pt_out_data[511]
    scan_in[0] scan_in[14] scan_out[0] scan_out[14]
}
set csr_ports {
    reg_req reg_we reg_addr[7] reg_wdata[0] reg_wdata[31] reg_ack reg_rdata[0] reg_rdata[31]
    scan_in[15] scan_out[15]
}
set samples {}
foreach port $core_ports {
    lappend samples $port clk
}
foreach port $csr_ports {
    lappend samples $port csr_clk
}

# Each port's delay counts from its clock at the port, where the view's arcs start.
foreach {port clock} $samples {
    if {[llength [get_ports -quiet $port]] != 1} {
        error "view_port_timing: no port $port"
    }
    if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}

# Required time, arrival and slack of the worst path that report_checks finds
proc worst_path {args} {
    with_output_to_variable text {report_checks {*}$args -format end -digits 3}
    puts $text
    set number {(-?[0-9]+\.[0-9]+)}
    if {![regexp -line "\\s$number\\s+$number\\s+$number \\((MET|VIOLATED)\\)\$" $text -> required arrival slack]} {
        error "view_port_timing: no path for report_checks $args"
    }
    return [list $required $arrival $slack]
}

set table [open $::env(VIEW_TIMING) w]
puts $table "# corner\tport\tclock\tquantity\tedge\tps\tnet_capacitance_ff"

# Setup and hold at the inputs
# The view's checks carry the block's derates, so they stay on here.
foreach {port clock} $samples {
    if {[get_property [get_ports $port] direction] ne "input"} continue
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
        lassign [worst_path -${edge}_from [get_ports $port] -path_delay max] required arrival slack
        puts $table [format "%s\t%s\t%s\tsetup\t%s\t%.3f\t-" $corner $port $clock $edge [expr {$period - $slack}]]
        lassign [worst_path -${edge}_from [get_ports $port] -path_delay min] required arrival slack
        puts $table [format "%s\t%s\t%s\thold\t%s\t%.3f\t-" $corner $port $clock $edge [expr {-$slack}]]
    }
}

# Clock to output
# The view holds these arcs without derates, so that the top derates them once like any cell's, and they are
# compared the same way. The load is the port net's total, the table index of the view.
unset_timing_derate
foreach {port clock} $samples {
    if {[get_property [get_ports $port] direction] ne "output"} continue
    set capacitance [get_property [get_property [get_ports $port] net] capacitance]
    foreach edge {rise fall} {
        foreach {side quantity} {max clock_to_output_max min clock_to_output_min} {
            lassign [worst_path -${edge}_to [get_ports $port] -path_delay $side] required arrival slack
            puts $table [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.4f" $corner $port $clock $quantity $edge $arrival \
                             $capacitance]
        }
    }
}
close $table
