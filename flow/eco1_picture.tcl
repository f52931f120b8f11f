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
# The north edge from the ahb_hprot[1] pin to the slave's decode logic, without the supply grid and the layers
# above M5.
set view {}
foreach layer {M6 M7 M8 M9 V6 V7 V8 Pad} {
    lappend view -display_option [list Layers/$layer false]
}
foreach net {Power Ground} {
    lappend view -display_option [list Nets/$net false]
}

# The new cells and every net that they touch, found from the cells' own pins.
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match eco1_* [$inst getName]]} continue
    select -type Inst -name [$inst getName] -highlight 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $touched} {
            lappend touched [$net getName]
        }
    }
}
foreach net $touched {
    select -type Net -name $net -highlight 1
}
save_image -area {0 150 60 166.32} -resolution 0.04 {*}$view $::env(PICTURE_PNG)

# The gates beside the slave's decode logic, closer.
save_image -area {47 159 57 166.32} -resolution 0.01 {*}$view $::env(PICTURE_ZOOM_PNG)
exit
