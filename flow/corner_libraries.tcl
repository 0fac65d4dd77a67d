# Cell libraries of one process corner (SS, TT or FF), every flavour, and the register file's view. With a
# corner name they are read into that analysis corner of a multi-corner session.
proc read_corner_libraries {process {corner ""}} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set into [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach family {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz
                    SEQ_%_220123.lib} {
        foreach flavour {LVT SLVT RVT} {
            read_liberty {*}$into \
                $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${flavour}_${process}_nldm] $family]
        }
    }
    read_liberty {*}$into $platform/lib/NLDM/fakeregfile_64x64.lib
}

# The platform's technology and cell LEF files and the register file's, for OpenROAD sessions that read a
# DEF or link a netlist
proc read_platform_lefs {} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL SRAM} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_64x64.lef
}
