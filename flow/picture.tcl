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
# Cells are drawn only from about 1.3 pixels a row, so the picture is taken at 0.2 um a pixel and reduced after.
# The supply grid and the cells' own metal would cover the placement, so only M4 stays, for the macros and pins.
set view {}
foreach layer {M1 M2 M3 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
    lappend view -display_option [list Layers/$layer false]
}
foreach net {Power Ground} {
    lappend view -display_option [list Nets/$net false]
}
save_image -resolution 0.2 {*}$view $::env(PICTURE_PNG)
