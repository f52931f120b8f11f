source flow/handoff_corner.tcl
set out $::env(FLOW_OUT)
set views $::env(HANDOFF_DIR)

# NETLIST AND CONSTRAINTS
read_verilog $out/6_final.v
link_design $::env(HANDOFF_TOP)
read_sdc $views/cirebon_ibuf_func.sdc
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef

# PATHS THROUGH THE ECO CELLS
# Every pin of the new cells, so that paths from ahb_hprot[1], ahb_hwrite and ahb_hsize[1] all count.
set eco_cells [get_cells eco1_*]
if {[llength $eco_cells] == 0} {
    error "no ECO cells in $out/6_final.v"
}
set eco_pins [get_pins -of_objects $eco_cells -filter "direction == output"]
set report [open $views/timing_eco1_$corner.rpt w]
puts $report "Paths of the final ECO layout through its new cells ([join [lsort [lmap cell $eco_cells {get_full_name $cell}]] {, }]) in"
puts $report "func mode at $corner, with cirebon_ibuf_func.sdc, extracted parasitics and propagated clocks. Times in ps."
foreach {delay title} {max "WORST SETUP PATHS" min "WORST HOLD PATHS"} {
    puts $report "\n$title\n[string repeat = [string length $title]]\n"
    foreach port {{ahb_hprot[1]} ahb_hwrite {ahb_hsize[1]}} {
        set paths [find_timing_paths -from [get_ports $port] -through $eco_pins -path_delay $delay]
        if {[llength $paths] == 0} {
            error "no $delay path from $port through the ECO cells"
        }
        puts $report [format "%-14s slack %8.1f ps to %s" $port [get_property [lindex $paths 0] slack] \
            [get_full_name [get_property [lindex $paths 0] endpoint]]]
    }
    puts $report ""
    with_output_to_variable text {report_checks -path_delay $delay -through $eco_pins -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1}
    puts $report [string trimright $text]
}
close $report
