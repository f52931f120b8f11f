set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(PATHS_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set_thread_count 4

# LIBRARIES
# One corner a session. The cells' Liberty comes first, since the first file read sets the time unit.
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
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)
set_propagated_clock [all_clocks]

# WORST ENDPOINTS
# The worst path to each of the 20 worst endpoints of every path group, with placement, as JSON for
# flow/worst_paths.py.
set delay [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format json > $::env(PATHS_OUT)

# ENDPOINTS UNDER A MARGIN
# Every core_clk endpoint with less setup slack than PATHS_MARGIN_PS, one line each, for flow/margin_census.py.
if {$corner eq "slow" && [info exists ::env(PATHS_MARGIN_PS)]} {
    report_checks -path_delay max -path_group core_clk -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $::env(PATHS_MARGIN_PS) -format end -digits 1 > $::env(PATHS_MARGIN_OUT)
}
