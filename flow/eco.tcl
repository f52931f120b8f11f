source flow/kit.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/hold_repair.tcl
source flow/settings/route.tcl
source flow/extraction.tcl
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

read_db $out/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# TIMING ON THE ROUTED WIRES
proc extract_for_timing {spef} {
    extract_routed $spef
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
extract_for_timing $out/5_3_eco_before.spef

# REPAIR
# Repairs run inside an incremental routing session, so only the nets they touch are routed again. Setup repair
# runs only where setup fails, since on a layout that meets it the step also resizes and swaps thresholds on paths
# that meet.
global_route -start_incremental
repair_design
if {[sta::worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {[sta::worst_slack -min] < $eco_hold_margin} {
    repair_hold $eco_hold_margin $eco_hold_setup_margin $eco_setup_margin
}
shrink_hold_cells $hold_shrink_margin
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $out/5_3_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

extract_for_timing $out/5_3_eco.spef

write_db $out/5_3_eco.odb
write_def $out/5_3_eco.def
