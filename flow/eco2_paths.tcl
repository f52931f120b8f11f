set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(PATHS_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set delay [dict get {slow max fast min} $corner]
set_thread_count 4

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
    foreach group [list INVBUF_${vt}_${tag}_nldm_220122.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                       AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach macro {fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# LAYOUT
read_def $::env(PATHS_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(PATHS_SPEF)
set_propagated_clock [all_clocks]

# WORST PATH THROUGH EACH NET OF THE CHANGE
# One line a net: its name, the worst slack through it in ps and that path's endpoint, or "absent" for a net that
# this layout does not have.
set report [open $::env(PATHS_OUT) w]
foreach name [split [string trim [read [open $::env(PATHS_NETS)]]] \n] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts $report "$name absent"
        continue
    }
    set path [lindex [find_timing_paths -through $net -path_delay $delay] 0]
    if {$path eq ""} {
        puts $report "$name untimed"
        continue
    }
    puts $report [format "%s %.1f %s" $name [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $report
