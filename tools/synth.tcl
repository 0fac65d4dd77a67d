# gatesyn script for bdof: gatesyn tools/synth.tcl OUT_DIR RTL_FILE...

set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir
set_thread_count 8

# Libraries at the slow corner
# LVT comes first, so it sets the units and gives the flops, SLVT and RVT follow, and the register file
# comes last because its Liberty is in ns and pF.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_64x64.lef

# Cells kept out
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan swap after the floorplan needs one for every flop.
# The scan flops themselves stay in the libraries for that swap but are not used as muxed flops here.
# Flops stay LVT like the clock tree. The x1p and xp cells crowd the pins, as the platform notes.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_*
              DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Registers as written
# Registers that are constant or equal from reset on would otherwise be dropped or joined, which the
# sign-off structure check can't follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Design
read_rtl -top bdof -ignore_assertions {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/bdof_impl.sdc
read_sdc constraints/bdof_synth.sdc

synthesize -effort medium -stages $out_dir/stages

# Netlist and reports
write_netlist $out_dir/bdof.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 5 > $out_dir/paths.txt
