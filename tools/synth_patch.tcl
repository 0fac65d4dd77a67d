# gatesyn script for the functional round's patch: gatesyn tools/synth_patch.tcl OUT_DIR PERIOD_PS PATCH.sv

lassign $argv out_dir period patch
file mkdir $out_dir
set_thread_count 4

# Libraries and cells as for the block
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_*
              DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# The patch's ports are nets inside the block, so they get no buffers.
set_port_buffer -none
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top bdof_reinterp_patch $patch
set sdc [open $out_dir/patch.sdc w]
foreach clock {output_clk outbuf_clk csr_clk} {
    puts $sdc "create_clock -name $clock -period $period \[get_ports $clock\]"
}

# Taps that come late in the block's cycle
# row_start leaves the output stage's control logic, the holding register's D inputs the read-data
# multiplexer, and the core reset its buffer tree, each some way into the cycle, so the patch starts them late.
puts $sdc "set_input_delay [expr {0.15 * $period}] -clock csr_clk \[get_ports {active_*_qn* sb_*_qn read_*_qn requested_qn ack_level_qn acc_* block_sent_qn}\]"
puts $sdc "set_input_delay [expr {0.5 * $period}] -clock output_clk \[get_ports row_start\]"
puts $sdc "set_input_delay [expr {0.7 * $period}] -clock csr_clk \[get_ports *_rst_n\]"
puts $sdc "set_input_delay [expr {0.6 * $period}] -clock csr_clk \[get_ports read_hold_d*\]"
puts $sdc "set_output_delay 0 -clock csr_clk \[get_ports read_hold_reinterp_d*\]"

# Its nets reach across a unit once placed, so no gate drives more than a few loads.
puts $sdc "set_max_fanout 6 \[current_design\]"
close $sdc
read_sdc $out_dir/patch.sdc

synthesize -effort medium
write_netlist $out_dir/patch.v
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 3 > $out_dir/paths.txt
