source flow/kit.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/hold_repair.tcl
source flow/settings/route.tcl
source flow/extraction.tcl
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

read_db $out/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# SCAN PORTS
# The sign-off reads hold at FF on the scan_in ports up to about 10 ps below this timer's reading against the same
# reference registers: 4.95 ps in shift mode and 7.1 ps in functional mode in the wide outline of commit 1f1e83d,
# where the layout held 15 ps. The recovery takes those ports' earliest arrivals 10 ps earlier, so that their hold
# repair and the downsizing leave them that much more.
set scan_hold_pessimism 10
set_input_delay {*}$scan_reference -min [expr {-$scan_hold_pessimism}] -add_delay [get_ports scan_in*]
set_input_delay {*}$core_reference -min [expr {-$scan_hold_pessimism}] -add_delay [get_ports $core_scan_inputs]
set_input_delay {*}$mac_reference -min [expr {-$scan_hold_pessimism}] -add_delay [get_ports {scan_in[14]}]
set_input_delay {*}$ahb_reference -min [expr {-$scan_hold_pessimism}] -add_delay [get_ports {scan_in[15]}]

proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}

proc report_pass {label} {
    puts [format "recovery %-12s area %8.1f um2  setup %6.1f ps  hold %6.1f ps" $label [cell_area] \
        [sta::worst_slack -max] [sta::worst_slack -min]]
}

extract_routed $out/5_4_recover_before.spef
report_pass routed

# SIZING RECOVERY
# Cells that repair upsized, and buffers that no longer pay, are taken back where the slack allows, down to 35 ps of
# setup slack and the routed ECO's hold margin. Each pass times every endpoint again before the next, and the passes
# stop when one gains under a square micron. Downsizing a driver speeds up the other sinks of its net, so hold is
# repaired after. The area printed is that of the core cells, ties left out.
global_route -start_incremental
set_opt_config -area_per_power $recover_area_per_power
for {set pass 1} {$pass <= $recover_passes} {incr pass} {
    set before [cell_area]
    repair_timing -recover_power 100 -setup_margin $recover_setup_margin -hold_margin $recover_hold_margin
    report_pass "pass $pass"
    if {$before - [cell_area] < 1.0} {
        break
    }
}
if {[sta::worst_slack -max] < $recover_setup_margin} {
    repair_timing -setup -setup_margin $recover_setup_margin
}
if {[sta::worst_slack -min] < $recover_hold_margin} {
    repair_hold $recover_hold_margin $eco_hold_setup_margin $recover_setup_margin
}
shrink_hold_cells $hold_shrink_margin
report_pass repaired
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $out/5_4_recover_drc.rpt -droute_end_iter $route_iterations -verbose 1

extract_routed $out/5_4_recover.spef
report_pass routed
report_tns

write_db $out/5_4_recover.odb
write_def $out/5_4_recover.def
