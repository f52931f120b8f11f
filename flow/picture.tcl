set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# Supply wires above M5 hide the cells, so only the straps below stay in view.
gui::set_display_controls "Layers/*" visible true
foreach layer {M6 M7 M8 M9 V5 V6 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution 0.25 $::env(PICTURE_PNG)
