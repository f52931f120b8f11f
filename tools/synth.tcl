# gatesyn tools/synth.tcl OUT TOP SDC FILE..
lassign $argv out top sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# SS at 0.63 V and 100 C. RVT comes first, so it sets the units and is preferred where time allows. SLVT is read
# for the clock gates and muxes that the RTL instantiates, and is barred from mapping below.
set_thread_count $::env(SYNTH_THREADS)
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
foreach macro {fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# DONT USE
# DFFHQx4 and DFFLQx4 have no scan twin, scan flops are swapped in after the floorplan, and the instantiated
# clock gates are the only ones wanted. The thin xp cells crowd the pins, as in the platform's own list. SLVT is
# left to the layout's repair, which keeps its share under the cap.
set_dont_use {*DFFHQx4* *DFFLQx4* *SDF* *ICG* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

# RULES
# Registers stay as the RTL names them, holding the true value, so that scan swap, the simulator's gate runs
# and the equivalence proof can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n mac_rst_n hrst_n}

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
file mkdir $out/stages
synthesize -effort high -stages $out/stages
report_results > $out/synth.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/synth.v
write_reference -findings $out/ref.findings $out/ref.v
