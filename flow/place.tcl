source flow/kit.tcl
source flow/settings/place.tcl
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

read_db $out/3_1_global_place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $out/3_place_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $out/3_place_paths.rpt
report_design_area
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

write_db $out/3_place.odb
write_def $out/3_place.def
