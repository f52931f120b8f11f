set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLOW_OUT)
set corner $::env(HANDOFF_CORNER)
set views $out/handoff
file mkdir $views
set_thread_count $::env(FLOW_THREADS)

# ONE CORNER
# Each view is written in a session of its own, so that no other corner's delays leak into it.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_*.lib*] {
    read_liberty $library
}
foreach macro {fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $out/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/views.sdc
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef

# VIEWS
write_timing_model -library_name cirebon_ibuf_$corner $views/cirebon_ibuf_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/cirebon_ibuf.lef
    file copy -force $out/6_final.v $views/cirebon_ibuf.v
    file copy -force $out/6_final.gds $views/cirebon_ibuf.gds
    file copy -force $out/6_final.spef $views/cirebon_ibuf.spef
    foreach mode {func shift} {
        file copy -force constraints/$mode.sdc $views/cirebon_ibuf_$mode.sdc
    }
}
