set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# VIEW
# The change lies between the register bridge and the AQM's E4 stage. Only the cells and the change's own wires are
# drawn.
set view {}
foreach net {Power Ground Signal Clock Reset} {
    lappend view -display_option [list Nets/$net false]
}

# The nets of the change, and the spares on them, found from the list that the ECO stage writes.
set area {}
foreach name [split [string trim [read [open $::env(PICTURE_NETS)]]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in $::env(PICTURE_DEF)"
    }
    if {[string match spare_*_hi $name] || [string match spare_*_lo $name]} continue
    select -type Net -name $name -highlight 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match spare_* [$inst getName]]} {
            select -type Inst -name [$inst getName] -highlight 0
        }
    }
}
save_image -area {52 36 124 84} -resolution 0.06 {*}$view $::env(PICTURE_PNG)
exit
