# Picture of a placed or routed bdof DEF, named by LAYOUT_DEF, LAYOUT_PNG and LAYOUT_WIDTH

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(LAYOUT_DEF)

# Cells and signal wires, without the supply straps that would hide them
proc save_layout_view {} {
    set width 800
    if {[info exists ::env(LAYOUT_WIDTH)]} {
        set width $::env(LAYOUT_WIDTH)
    }
    set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    save_image -resolution [expr {$die_width / $width}] $::env(LAYOUT_PNG)
}

gui::show save_layout_view false
