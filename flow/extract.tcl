set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# VIA RESISTANCE
# The technology LEF gives the cut layers none. They take the kit's values from setRC.tcl, in kilohms there and in
# ohms a cut here.
set tech [ord::get_db_tech]
set file [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
        incr vias
    }
}
close $file
if {!$vias} {
    error "no via resistance in $platform/setRC.tcl"
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
