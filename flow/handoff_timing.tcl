source flow/handoff_corner.tcl
source flow/handoff_clock_tree.tcl
set out $::env(FLOW_OUT)
set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set sdc $views/cirebon_ibuf_$mode.sdc

# NETLIST AND CONSTRAINTS
# Every warning from here to the end of the session fails the read-back, which the make rule finds in the log
# between the two marks.
read_verilog $out/6_final.v
link_design $::env(HANDOFF_TOP)
puts "HANDOFF READ-BACK BEGIN"
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef

# UNCONSTRAINED ENDPOINTS
# The timer also lists an input that drives nothing, and a register input bounded only by a set_max_delay from an
# unclocked port. Neither is a path end without a check, so each is named in the result and the rest fail.
with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
set listed {}
set expected 0
foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> expected]} continue
    if {[regexp {^  (\S+)$} $line -> name]} {
        lappend listed $name
        continue
    }
    error "check_setup: line not understood: $line"
}
if {[llength $listed] != $expected} {
    error "check_setup: $expected unconstrained endpoints announced, [llength $listed] listed"
}
set readback [open $views/readback_${mode}_$corner.rpt w]
set unconstrained 0
foreach name $listed {
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} {
        set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
        if {[llength $loads] == 0} {
            puts $readback "unread input $name: no path ends there"
            continue
        }
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
        if {$path ne "" && abs([get_property $path slack]) < 1e9} {
            puts $readback [format "bounded %s: worst path from %s, slack %.1f ps" $name \
                [get_full_name [get_property $path startpoint]] [get_property $path slack]]
            continue
        }
    }
    puts $readback "UNCONSTRAINED $name"
    incr unconstrained
}
puts $readback "unconstrained endpoints: $unconstrained"
close $readback
if {$unconstrained} {
    error "$unconstrained unconstrained endpoints with $sdc at $corner"
}

set report [open $views/timing_${mode}_$corner.rpt w]
proc section {title} {
    global report
    puts $report "\n[string toupper $title]\n[string repeat = [string length $title]]\n"
}
proc append_report {command} {
    global report
    uplevel 1 [list with_output_to_variable report_text $command]
    upvar 1 report_text text
    puts $report [string trimright $text]
}
proc pin_or_port {name} {
    set port [get_ports -quiet $name]
    expr {[llength $port] ? $port : [get_pins $name]}
}

puts $report "Timing of the final layout in $mode mode at $corner, with [file tail $sdc], extracted parasitics and"
puts $report "propagated clocks. Times in ps, capacitance in fF."

# SUMMARY BY PATH GROUP
section "Summary by path group"
puts $report [format "%-14s %-6s %10s %10s %10s" group check wns_ps tns_ps violators]
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    foreach delay {max min} {
        set check [dict get {max setup min hold} $delay]
        set worst [lindex [find_timing_paths -path_group [list $group] -path_delay $delay] 0]
        if {$worst eq ""} {
            puts $report [format "%-14s %-6s %10s %10s %10s" $group $check - - -]
            continue
        }
        set failing [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        set violators 0
        foreach path $failing {
            set slack [get_property $path slack]
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
                incr violators
            }
        }
        puts $report [format "%-14s %-6s %10.1f %10.1f %10d" $group $check [get_property $worst slack] $tns $violators]
    }
}

# WORST PATHS
set fields {slew cap fanout}
section "Worst setup path of each group"
append_report {report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields $fields -digits 1}
section "Worst hold path of each group"
append_report {report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields $fields -digits 1}

# REGIONAL CLOCK GATES
section "Regional clock gate enables"
puts $report [format "%-12s %10s %10s  %s" gate setup_ps hold_ps enable_from]
foreach gate $regional_gates {
    set slacks {}
    set start -
    foreach delay {max min} {
        set path [enable_path $gate $delay]
        if {$path eq ""} {
            error "$gate: no [dict get {max setup min hold} $delay] path to its enable"
        }
        lappend slacks [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
    }
    puts $report [format "%-12s %10.1f %10.1f  %s" $gate {*}$slacks $start]
}
foreach gate $regional_gates {
    puts $report "\n$gate"
    set enable [get_pins $gate.u_icg/ENA]
    append_report {report_checks -to $enable -path_delay min_max -format full_clock_expanded -fields $fields -digits 1}
}

# PORT BUDGETS
# The worst path of each interface, from its inputs and to its outputs, setup and hold, against the reference
# registers that the constraints name.
section "Port budgets"
set references {}
set file [open $sdc]
foreach {-> name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} [read $file]] {
    if {$name ni $references} {
        lappend references $name
    }
}
close $file
puts $report [format "%-56s %10s %10s" reference_pin early_ps late_ps]
foreach name $references {
    set pin [get_pins $name]
    puts $report [format "%-56s %10.1f %10.1f" $name [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_rise]]
}
set interfaces {
    rx_in     {from {rx_*}}
    pause_out {to {pause_req*}}
    tx_in     {from {tx_credit}}
    tx_out    {to {tx_*}}
    ahb_in    {from {ahb_* hrst_n}}
    ahb_out   {to {ahb_*}}
    scan_in   {from {scan_in*}}
    scan_out  {to {scan_out*}}
}
set port_paths {}
puts $report ""
puts $report [format "%-10s %-4s %10s %10s  %s" interface dir setup_ps hold_ps worst_setup_port]
dict for {interface spec} $interfaces {
    lassign $spec side patterns
    set direction [dict get {from input to output} $side]
    set ports [get_ports -quiet $patterns -filter "direction == $direction"]
    if {![llength $ports]} {
        error "$interface: no $direction ports match $patterns"
    }
    set slacks {}
    set worst_port -
    foreach delay {max min} {
        set worst ""
        foreach path [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1] {
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        if {$worst eq ""} {
            error "$interface: no [dict get {max setup min hold} $delay] path"
        }
        lappend slacks [get_property $worst slack]
        if {$delay eq "max"} {
            set port_of_path [get_property $worst [dict get {from startpoint to endpoint} $side]]
            set worst_port [get_full_name $port_of_path]
        }
        dict set port_paths $interface $delay [list $side [get_full_name [get_property $worst startpoint]] \
            [get_full_name [get_property $worst endpoint]]]
    }
    puts $report [format "%-10s %-4s %10.1f %10.1f  %s" $interface [dict get {input in output out} $direction] {*}$slacks $worst_port]
}
dict for {interface paths} $port_paths {
    dict for {delay ends} $paths {
        lassign $ends side start end
        puts $report "\n$interface [dict get {max setup min hold} $delay]"
        append_report {report_checks -from [pin_or_port $start] -to [pin_or_port $end] -path_delay $delay \
            -format full_clock_expanded -fields $fields -digits 1}
    }
}

# SLEW, CAPACITANCE AND FANOUT
section "Slew, capacitance and fanout violations"
set text [with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}]
puts $report [expr {[string trim $text] eq "" ? "None." : [string trimright $text]}]
close $report

# CLOCK TREE
# Functional mode only, with the figures of the clock target check.
if {$mode eq "func"} {
    source flow/handoff_clock_report.tcl
}
puts "HANDOFF READ-BACK END"
