source flow/kit.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

read_db $out/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# GLOBAL ROUTE
# Overflow stops the stage here, before the detailed router spends its time on a layout that cannot close.
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $out/5_1_congestion.rpt

# REPAIR ON GLOBAL ROUTES
# Hold is left to the routed ECO's extracted wires. The global-route estimate puts the far branches of the wide trunk
# (cnt, ungated, qm) 15 to 30 ps later than they route, and hold repair here padded the paths into them.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
if {[sta::worst_slack -max] < $route_setup_margin} {
    repair_timing -setup -setup_margin $route_setup_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $out/5_1_global_route.odb

# ANTENNAS
# The kit's technology file has no antenna rules, so the check is expected to find nothing; repair runs if it does.
if {[check_antennas -report_file $out/5_1_antennas.rpt] > 0} {
    repair_antennas -jumper_only
}

# DETAILED ROUTE
detailed_route -output_drc $out/5_2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

write_db $out/5_2_route.odb
write_def $out/5_2_route.def
