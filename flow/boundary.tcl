set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(BOUNDARY_CORNER)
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
    foreach group [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach macro {fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# LAYOUT WITH THE STANDALONE CONSTRAINTS
read_def $::env(BOUNDARY_DEF)
read_sdc $::env(BOUNDARY_SDC)
read_spef $::env(BOUNDARY_SPEF)
set_propagated_clock [all_clocks]

# WORST PATH OF EACH INTERFACE
# Setup at SS and hold at FF, from or to the ports of each interface, with the port at the worst path's end.
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set interfaces [list \
    "rx inputs"       -from [get_ports rx_*] \
    "pause_req"       -to   [get_ports pause_req*] \
    "tx outputs"      -to   [get_ports {tx_valid tx_sop tx_eop tx_data* tx_bytes* tx_port* tx_prio* tx_ce}] \
    "tx_credit"       -from [get_ports tx_credit] \
    "AHB inputs"      -from [get_ports ahb_*] \
    "AHB outputs"     -to   [get_ports ahb_*] \
    "scan_in"         -from [get_ports scan_in*] \
    "scan_out"        -to   [get_ports scan_out*]]
foreach {name direction ports} $interfaces {
    set paths [find_timing_paths $direction $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts "BOUNDARY $corner $check | $name | no path"
        continue
    }
    set path [lindex $paths 0]
    set port [expr {$direction eq "-from" ? [get_full_name [get_property $path startpoint]] \
                                          : [get_full_name [get_property $path endpoint]]}]
    puts [format "BOUNDARY %s %s | %s | %.1f | %s" $corner $check $name \
              [get_property $path slack] $port]
}
