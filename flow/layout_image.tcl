# Picture of the routed bdof for the README

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(DEF)

# Supply straps hide the signal wires, so the grid stays out of the picture.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
