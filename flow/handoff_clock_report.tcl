set tree [open $views/clock_tree_$corner.rpt w]
puts $tree "Clock tree of the final layout at $corner, functional mode, from late arrivals with derates. Times in ps."

proc spread {pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [sink_arrival $pin]
        if {$arrival eq ""} {
            error "no arrival at [get_full_name $pin]"
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 [lsort -index 1 $arrivals]]
    set total 0.0
    foreach entry $arrivals {
        set total [expr {$total + [lindex $entry 0]}]
    }
    list [lindex $arrivals 0] [expr {$total / [llength $arrivals]}] [lindex $arrivals end]
}

# INSERTION AND SKEW
puts $tree "\nINSERTION AND SKEW\n"
puts $tree [format "%-10s %6s %6s %8s %8s %8s %8s" clock sinks macros min mean max skew]
set ends {}
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set sinks [clock_sinks $clock]
    if {![llength $sinks]} {
        error "$clock: no sinks found"
    }
    set macros [llength [lmap pin $sinks { if {[is_macro_pin $pin]} { set pin } else continue }]]
    lassign [spread $sinks] earliest mean latest
    puts $tree [format "%-10s %6d %6d %8.1f %8.1f %8.1f %8.1f" $clock [llength $sinks] $macros [lindex $earliest 0] \
        $mean [lindex $latest 0] [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
    lappend ends [format "%-10s earliest %8.1f %s" $clock {*}$earliest] [format "%-10s latest   %8.1f %s" $clock {*}$latest]
}
puts $tree ""
puts $tree [join $ends \n]

# REGIONAL GATES
# Flops are counted among the core_clk sinks that the walk from each gate output reaches, through the register gates
# below it. The macro clock pins sit behind macro gates, listed below.
find_register_gates
set behind {}
foreach gate $regional_gates {
    set output [gate_output $gate]
    if {[llength $output] != 1} {
        error "$gate: no gate output found"
    }
    foreach name [sinks_behind $output] {
        dict set behind $name $gate
    }
}
set branches [dict create {*}[concat {*}[lmap gate [concat $regional_gates ungated] { list $gate {} }]]]
set flops 0
set gated 0
foreach pin [clock_sinks core_clk] {
    if {[is_macro_pin $pin]} {
        continue
    }
    set name [get_full_name $pin]
    set branch [expr {[dict exists $behind $name] ? [dict get $behind $name] : "ungated"}]
    dict lappend branches $branch $pin
    if {![is_macro_pin $pin]} {
        incr flops
        if {$branch ne "ungated"} {
            incr gated
        }
    }
}
puts $tree "\nREGIONAL GATES\n"
puts $tree [format "%-11s %8s %6s %6s %8s %8s %8s %9s %9s" branch output flops macros min mean max setup_ps hold_ps]
dict for {branch pins} $branches {
    set macros [llength [lmap pin $pins { if {[is_macro_pin $pin]} { set pin } else continue }]]
    if {![llength $pins]} {
        error "$branch: no core_clk sinks"
    }
    lassign [spread $pins] earliest mean latest
    if {$branch eq "ungated"} {
        set output -
        set slacks {- -}
    } else {
        set output [format %.1f [sink_arrival [gate_output $branch]]]
        set slacks [lmap delay {max min} { format %.1f [get_property [enable_path $branch $delay] slack] }]
    }
    puts $tree [format "%-11s %8s %6d %6d %8.1f %8.1f %8.1f %9s %9s" $branch $output [expr {[llength $pins] - $macros}] \
        $macros [lindex $earliest 0] $mean [lindex $latest 0] {*}$slacks]
}
puts $tree [format "\ncore_clk flops behind a regional gate: %d of %d (%.3f)" $gated $flops \
    [expr {$flops ? double($gated) / $flops : 0.0}]]

# MACRO GATES
# Each gate's output arrival, the enable's setup and hold slack at its clock pin, and every macro clock pin behind it.
puts $tree "\nMACRO GATES\n"
puts $tree [format "%-29s %8s %9s %9s  %s" gate output setup_ps hold_ps "macro clock pins (arrival)"]
foreach gate $macro_gates {
    set output [gate_output $gate]
    if {[llength $output] != 1} {
        error "$gate: no gate output found"
    }
    set pins [lmap name [sinks_behind $output] {
        if {![is_macro_pin [get_pins $name]]} {
            error "$gate drives $name, which is no macro clock pin"
        }
        format "%s (%.1f)" $name [sink_arrival [get_pins $name]]
    }]
    if {![llength $pins]} {
        error "$gate: no macro clock pin behind it"
    }
    set slacks [lmap delay {max min} { format %.1f [get_property [enable_path $gate $delay] slack] }]
    puts $tree [format "%-29s %8.1f %9s %9s  %s" $gate [sink_arrival $output] {*}$slacks [join $pins ", "]]
}

# REGISTER GATES
# Each gate's branch is the regional gate that its flops are behind, or else the clock at its clock pin, with
# core_clk's ungated part named as in the table above.
puts $tree "\nREGISTER GATES\n"
set width [tcl::mathfunc::max {*}[lmap gate $register_gates { string length $gate }]]
puts $tree [format "%-*s %-11s %6s %9s %9s %9s" $width gate branch flops clock_pin flop_mean flop_max]
set by_branch {}
foreach gate $register_gates {
    set output [gate_output $gate]
    if {[llength $output] != 1} {
        error "$gate: no gate output found"
    }
    set pins [lmap name [sinks_behind $output] { get_pins $name }]
    if {![llength $pins]} {
        error "$gate: no flop behind it"
    }
    set first [get_full_name [lindex $pins 0]]
    set clocks [lmap clock [get_property [get_pins $gate.u_icg/CLK] clocks] { get_name $clock }]
    if {[dict exists $behind $first]} {
        set branch [dict get $behind $first]
    } elseif {$clocks eq "core_clk"} {
        set branch ungated
    } elseif {[llength $clocks] == 1} {
        set branch $clocks
    } else {
        error "$gate: clock pin on [llength $clocks] clocks ($clocks)"
    }
    set clock_arrival [sink_arrival [get_pins $gate.u_icg/CLK]]
    if {$clock_arrival eq ""} {
        error "no arrival at $gate.u_icg/CLK"
    }
    lassign [spread $pins] earliest mean latest
    puts $tree [format "%-*s %-11s %6d %9.1f %9.1f %9.1f" $width $gate $branch [llength $pins] $clock_arrival $mean \
        [lindex $latest 0]]
    dict lappend by_branch $branch [list [llength $pins] $clock_arrival $mean [lindex $latest 0]]
}

puts $tree "\nRegister gates by branch: arrival at their clock pins, and at their flops.\n"
puts $tree [format "%-11s %6s %6s %10s %10s %10s %10s %10s" branch gates flops clock_min clock_mean clock_max \
    flop_mean flop_max]
set gates 0
set flops 0
foreach branch [concat $regional_gates ungated mac_clk hclk] {
    if {![dict exists $by_branch $branch]} {
        continue
    }
    set entries [dict get $by_branch $branch]
    set branch_flops [tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]]
    set arrivals [lmap entry $entries { lindex $entry 1 }]
    set total [tcl::mathop::+ {*}[lmap entry $entries { expr {[lindex $entry 0] * [lindex $entry 2]} }]]
    puts $tree [format "%-11s %6d %6d %10.1f %10.1f %10.1f %10.1f %10.1f" $branch [llength $entries] $branch_flops \
        [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::max {*}$arrivals] [expr {$total / $branch_flops}] \
        [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 3 }]]]
    incr gates [llength $entries]
    incr flops $branch_flops
}
if {$gates != [llength $register_gates]} {
    error "[expr {[llength $register_gates] - $gates}] register gates on no known branch"
}
puts $tree [format "%-11s %6d %6d" total $gates $flops]
close $tree
