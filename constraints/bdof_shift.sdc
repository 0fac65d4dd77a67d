# Cinnamon-BDOF scan shift mode (ps, fF)

# Clocks
set shift_period 10000.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name csr_clk -period $shift_period [get_ports csr_clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks {clk csr_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk csr_clk}]

# Test state
# The scan enable is not held here: the tester switches it between shift and capture, so this mode times its
# paths into every scan flop and clock gate, and the capture paths beside the shift paths, at the shift clocks.
# Test mode stays high throughout test, so each synchronized reset follows its reset pin.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their own arcs get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port gets 40% of the shift period from the mean clock arrival. The tester drives the resets like
# any other input, and in test mode they follow their pins, so they are timed the same way, hold included.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set csr_clock [at_mean_arrival csr_clk]
set port_delay [expr {0.40 * $shift_period}]

# Core clock ports
set core_inputs [get_ports {cmd_valid cmd_data[*] out_ready pt_in_valid pt_in_data[*]
                            fetch_ref0_valid fetch_ref0_data[*] fetch_pred0_valid fetch_pred0_data[*]
                            fetch_pred1_valid fetch_pred1_data[*] fetch_ref1_valid fetch_ref1_data[*]
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                            scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                            scan_in[14] rst_n pt_rst_n}]
set core_outputs [get_ports {cmd_ready out_valid out_data[*] pt_out_valid pt_out_data[*]
                             fetch_ref0_ready fetch_pred0_ready fetch_pred1_ready fetch_ref1_ready
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                             scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                             scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max $port_delay $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $port_delay $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Scan enable
# The tester sets the scan enable against both clocks, since chain 15 shifts on csr_clk and the other fifteen
# on clk. It gets the port budget against each, the second added to the first.
set_input_delay {*}$core_clock -max $port_delay [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$csr_clock -max $port_delay -add_delay [get_ports scan_en]
set_input_delay {*}$csr_clock -min 0 -add_delay [get_ports scan_en]

# Register port clock ports, with scan chain 15
set csr_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[15] csr_rst_n}]
set csr_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_input_delay {*}$csr_clock -max $port_delay $csr_inputs
set_input_delay {*}$csr_clock -min 0 $csr_inputs
set_output_delay {*}$csr_clock -max $port_delay $csr_outputs
set_output_delay {*}$csr_clock -min 0 $csr_outputs

# Crossings between clk and csr_clk
set crossing_bound 704.2
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set crossing_bound $::env(CLK_PERIOD_PS)
}
# The two clocks stay asynchronous in shift, and no chain crosses between them, so the functional bound
# of one core period is kept on what still crosses.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks csr_clk]
# The same bound from csr_clk to clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks clk]
# Hold is not checked on the crossings because the receiving synchronizer or handshake sets when data is taken.
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
# Hold is not checked from csr_clk to clk for the same reason.
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]

# Scan enable across the clocks
# The scan enable's budget against clk also reaches the csr_clk scan flops, and its budget against csr_clk the
# clk flops and clock gates. The tester holds scan_en for a whole shift period around each switch, and each
# flop takes it at its own clock's next edge, so these pairings need only settle within one shift period.
# The input port starts these paths, so the bounds name their ends: the scan enable pins that scan_en
# reaches, of scan flops and clock gates, split by the clock of their register or gate. Only scan_en reaches
# a scan enable pin. The ECO revisions leave a few unloaded buffers in its tree, whose outputs end its fanout
# too; they are no timing checks and stay out.
set scan_en_csr_ends {}
set scan_en_clk_ends {}
set csr_registers [all_registers -clock csr_clk -cells]
foreach end [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
    if {![string match */SE [get_full_name $end]]} {
        continue
    }
    if {[lsearch -exact $csr_registers [get_cells -of_objects $end]] >= 0} {
        lappend scan_en_csr_ends $end
    } else {
        lappend scan_en_clk_ends $end
    }
}
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to $scan_en_csr_ends
# The same bound from its budget against csr_clk into the clk flops and clock gates. Hold on both pairings is
# left out by the hold exceptions between the two clocks above, as for every crossing.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks csr_clk] -to $scan_en_clk_ends

# Resets across the clocks
# In test mode rst_n reaches the register bridge's csr_clk flops through its synchronizer's bypass, and csr_rst_n
# the first stage of the request synchronizer on clk. The tester holds each reset steady for a shift period
# around a change, so these pairings need only settle within one shift period, as for the scan enable. Revision
# A's layouts, which the build and its early checks still time, have neither path, so the bounds stand only
# where rst_n's synchronizer on csr_clk does.
if {[llength [get_cells -quiet {u_rst_core_csr.*}]] > 0} {
    # rst_n into the csr_clk flops, one shift period
    set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks csr_clk]
    # csr_rst_n into the request synchronizer on clk, one shift period
    set_max_delay $shift_period -ignore_clock_latency -from [get_ports csr_rst_n] -to [get_clocks clk]
}

# Reset synchronizers in test mode
# In test mode each synchronized reset follows its pin through the bypass, and the synchronizer flops
# drive nothing that is used, so the removal check of their clear pins guards no function in this mode.
# The test_mode run of the testbench checks that the logic follows the pins there.
set_false_path -hold -from [get_ports {rst_n csr_rst_n pt_rst_n}] -to [get_pins u_rst_*/RESETN]
