source flow/kit.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/hold_repair.tcl
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

read_db $out/3_place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# CLOCK TRUNK AND TREES
# The tree builder stops on a dont_touch flop, so the spare flops are free while it runs.
set spare_flops [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match spare_*_flop_* [$inst getName]] ? $inst : [continue]}
}]
foreach inst $spare_flops {
    $inst setDoNotTouch 0
}
source flow/clock_trunk.tcl
foreach inst $spare_flops {
    $inst setDoNotTouch 1
}
detailed_placement
check_placement

# SCAN CHAINS IN LEAF ORDER
# A shift path between two leaves needs hold buffers for their skew, so the chains are stitched again leaf by leaf.
# The spare flops are free while their SI pins move.
foreach inst $spare_flops {
    $inst setDoNotTouch 0
}
source flow/scan_restitch.tcl
foreach inst $spare_flops {
    $inst setDoNotTouch 1
}

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival at the registers, which the constraints read once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
if {[sta::worst_slack -max] < $cts_setup_margin} {
    repair_timing -setup -setup_margin $cts_setup_margin
}
repair_hold $cts_hold_margin $cts_setup_margin $cts_setup_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $out/4_cts_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end > $out/4_cts_hold_ends.rpt
report_design_area

write_db $out/4_cts.odb
write_def $out/4_cts.def
