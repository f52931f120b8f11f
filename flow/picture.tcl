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
# Cells are drawn only from about 1.3 pixels a row, so the picture is taken at 0.2 um a pixel and reduced after. Only
# the clock nets on M6 and M7 are drawn, the levels of the tree above its leaves, so the placement stays readable.
# The picture covers the die exactly, so that the spare clusters and the trunk can be marked on it from the DEF.
set view {}
foreach layer {M1 M2 M3 M4 M5 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
    lappend view -display_option [list Layers/$layer false]
}
foreach net {Signal Power Ground Reset} {
    lappend view -display_option [list Nets/$net false]
}
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($micron)} }]
save_image -resolution 0.2 -area $area {*}$view $::env(PICTURE_PNG)
