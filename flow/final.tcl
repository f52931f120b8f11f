source flow/kit.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/extraction.tcl
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

read_db $out/5_4_recover.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# FILL
filler_placement $filler_cells
global_connect
check_placement

# DATABASE, DEF AND NETLIST
# They are written before extraction, which would drop the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_R] $out/6_final.v

# PARASITICS
extract_routed $out/6_final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# GDS
# The SRAM macros have no drawn layout, so their cells stay empty in the stream.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64} {
    lappend lefs $platform/lef/$macro.lef
}
set cells [lmap vt {R L SL} { file join $platform gds asap7sc7p5t_28_${vt}_220121a.gds }]
puts [exec python3 flow/gds_merge.py $platform/KLayout/asap7.lyt $out/6_final.def [join $lefs ,] [join $cells ,] \
    {fake.*} $out/6_final.gds 2>@1]
