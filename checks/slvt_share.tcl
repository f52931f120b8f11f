set platform $::env(FLOW_HOME)/platforms/asap7
set share_limit 0.28

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

# CELLS BY THRESHOLD
# Fillers, decaps and taps carry no logic and are left out of the count, and so are the macros.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
set verdict [expr {$cells > 0 && $share <= $share_limit ? "PASS" : "FAIL"}]
set line [format "%s slvt_share %.3f limit %.2f (%d of %d cells)" $verdict $share $share_limit $slvt $cells]
set report [open $::env(CHECK_OUT) w]
puts $report $line
close $report
puts $line
exit [expr {$verdict ne "PASS"}]
