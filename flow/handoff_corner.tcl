set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(HANDOFF_THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}

# ONE CORNER
# The cell groups are named one by one, because the library folder also holds SRAM-threshold cells, stand-in flops
# and a second release of the RVT simple cells, none of which the layout uses. The SRAM macros have a typical view
# only, which the constraints derate.
foreach vt {RVT LVT SLVT} {
    foreach group [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach macro {fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
