# Cinnamon-BDOF functional mode (times in ps, loads in fF)
# Sign-off's functional mode and the hand-off read this file as it stands, with the scan enable held low.
# Synthesis, the layout flow and the ECO rounds read it through bdof_impl.sdc, which sets
# bdof_scan_en_free first and so leaves the scan enable free; nothing else differs.

# Core clock: 704.2 ps for the base revision, 675.7 ps for eco148, 657.9 ps for eco152
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
} elseif {![info exists clk_period]} {
    set clk_period 704.2
}
create_clock -name clk -period $clk_period [get_ports clk]
# Setup uncertainty is 3% of the period, and never under the 21.1 ps of the base period, which the limits
# hold every revision to. At 657.9 ps that is 3.2%.
set_clock_uncertainty -setup [expr {max(0.03 * $clk_period, 21.1)}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
set csr_period 10000
create_clock -name csr_clk -period $csr_period [get_ports csr_clk]
set_clock_uncertainty -setup [expr {0.03 * $csr_period}] [get_clocks csr_clk]
set_clock_uncertainty -hold 8 [get_clocks csr_clk]

# Board drivers and loads
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# Functional state
# Test mode is low in functional use, so each synchronized reset comes from its synchronizer and no path
# runs from the test pin through the reset bypass into the resets and ready or acknowledge outputs.
set_case_analysis 0 [get_ports test_mode]
# Functional use holds the scan enable low, as it holds test mode: scan_en switches only in test, where shift
# mode times it at the shift clocks. Held here, it drops the paths from scan_en into the scan flops and clock
# gates, which no functional cycle uses, from the core clock's budget. The implementation constraints leave
# it free (bdof_impl.sdc), so that the flow also builds and repairs those paths.
if {![info exists bdof_scan_en_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set csr [at_mean_arrival csr_clk]

# Command, fetch and output ports
set core_inputs [get_ports {cmd_valid cmd_data[*] fetch_*_valid fetch_*_data[*] out_ready}]
set core_outputs [get_ports {cmd_ready fetch_*_ready out_valid out_data[*]}]
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Coefficient pass-through
set pass_inputs [get_ports {pt_in_valid pt_in_data[*] pt_rst_n}]
set pass_outputs [get_ports {pt_out_valid pt_out_data[*]}]
set_input_delay {*}$core -max [expr {0.50 * $clk_period}] $pass_inputs
set_input_delay {*}$core -min 0 $pass_inputs
set_output_delay {*}$core -max [expr {0.50 * $clk_period}] $pass_outputs
set_output_delay {*}$core -min 0 $pass_outputs

# Register port
set csr_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set csr_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$csr -max [expr {0.45 * $csr_period}] $csr_inputs
set_input_delay {*}$csr -min 0 $csr_inputs
set_output_delay {*}$csr -max [expr {0.45 * $csr_period}] $csr_outputs
set_output_delay {*}$csr -min 0 $csr_outputs

# Scan ports
# The scan enable keeps its port budget, which times it where the implementation constraints leave it free.
# Chain 15 runs on csr_clk and the other fifteen on clk.
set scan_core_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                 scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
                                 scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                  scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs
set_input_delay {*}$csr -max [expr {0.40 * $csr_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$csr -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$csr -max [expr {0.40 * $csr_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$csr -min 0 [get_ports {scan_out[15]}]

# Crossings between clk and csr_clk
# The register bridge passes levels through two-flop synchronizers and holds its address, data and
# read-data buses stable over the handshake, so these paths only need to settle within one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks csr_clk]
# The same bound from csr_clk to clk, for the request level and the latched request.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks clk]
# The two clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
# Nor from csr_clk to clk, for the same reason.
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]

# Asynchronous resets
# The core and register resets have no input delay, so only the bound below times them. The pass-through
# reset keeps the budget of its interface.
# Each reset is asserted asynchronously and released through its own synchronizer, so it only needs to
# reach the synchronizers within one clk period. The test-mode bypass is built from kit cells, so in this
# mode no other path leaves a reset pin.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n csr_rst_n pt_rst_n}]
# Removal at the synchronizer's first stage is not a real hazard, because the second stage filters it.
set_false_path -hold -from [get_ports {rst_n csr_rst_n pt_rst_n}]
