set platform $::env(FLOW_HOME)/platforms/asap7

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}

# TIMING VIEWS
# The SRAM macros have a typical view only, which stands in at both corners.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach group [list INVBUF_${vt}_${tag}_nldm_220122.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                           AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz \
                           SEQ_${vt}_${tag}_nldm_220123.lib] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
        }
    }
    foreach macro {fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
