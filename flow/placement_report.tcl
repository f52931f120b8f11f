source flow/kit.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

read_db $out/3_place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set report [open $out/placement_report.txt w]

# WORST SLACK BY GROUP
foreach group {core_clk mac_clk hclk} {
    set paths [find_timing_paths -path_delay max -path_group $group -group_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts $report [format "worst setup slack %-8s %8.1f ps" $group $slack]
}

# CORE_CLK ENDPOINTS BY UNIT
# The 400 worst core_clk endpoints, counted by the unit of the endpoint and of the startpoint, with the worst slack
# of each pair of units.
set pairs [dict create]
foreach path [find_timing_paths -path_delay max -path_group core_clk -group_path_count 400 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set units {}
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        set name [get_full_name $pin]
        lappend units [expr {[regexp {^(u_[a-z_0-9]+)[./]} $name -> unit] ? $unit : "(port)"}]
    }
    set key [join $units " -> "]
    if {![dict exists $pairs $key]} {
        dict set pairs $key [list 0 $slack]
    }
    lassign [dict get $pairs $key] count worst
    dict set pairs $key [list [incr count] [expr {min($worst, $slack)}]]
}
puts $report "\n[format "%-48s %6s %10s" "startpoint unit -> endpoint unit" paths worst_ps]"
foreach entry [lsort -real -index 2 [lmap {key value} $pairs { list $key {*}$value }]] {
    lassign $entry key count worst
    puts $report [format "%-48s %6d %10.1f" $key $count $worst]
}

# CONGESTION
# The routing stage's layer adjustment, with congestion allowed, so that any overflow is reported rather than stopping
# the run.
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $out/placement_congestion.rpt -allow_congestion
close $report
