set corner $::env(CHECK_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set insertion_limit 350.0
set skew_limit 80.0
set gated_share_limit 0.90
set insertion_clocks {core_clk mac_clk}
set skew_clocks {core_clk mac_clk hclk}
source flow/handoff_clock_tree.tcl

# LIBRARIES
# One corner a session, as sign-off times it. The cells' Liberty comes first, since the first file read sets the
# time unit to the picoseconds of the constraints. The SRAM macros have a typical view only, which serves both corners.
set tag [dict get {slow SS fast FF} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_macros {
    read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
    foreach group [list INVBUF_${vt}_${tag}_nldm_220122.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                       AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach macro $sram_macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# LAYOUT
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

set report [open $::env(CHECK_OUT) w]
set failures 0
proc verdict {pass line} {
    global report failures
    if {!$pass} {
        incr failures
    }
    puts $report "[expr {$pass ? "PASS" : "FAIL"}] $line"
}

# INSERTION AND SKEW
# Late arrivals at this corner, derates included. Skew is the spread of those arrivals over every sink of a clock.
foreach clock $skew_clocks {
    set sinks [clock_sinks $clock]
    set macro_pins 0
    set latest -1e9
    set earliest 1e9
    foreach pin $sinks {
        if {[is_macro_pin $pin]} {
            incr macro_pins
        }
        set arrival [sink_arrival $pin]
        if {$arrival eq ""} {
            verdict 0 "$clock: no arrival at [get_full_name $pin]"
            continue
        }
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
        if {$arrival < $earliest} {
            set earliest $arrival
            set earliest_pin [get_full_name $pin]
        }
    }
    if {[llength $sinks] == 0} {
        verdict 0 "$clock: no sinks found"
        continue
    }
    if {$clock in $insertion_clocks} {
        verdict [expr {$latest <= $insertion_limit}] [format "%s insertion_ps %.1f limit %.0f at %s" $clock \
            $latest $insertion_limit $latest_pin]
    }
    verdict [expr {$latest - $earliest <= $skew_limit}] [format "%s skew_ps %.1f limit %.0f from %s (%.1f) to %s, %d sinks of which %d macro pins" \
        $clock [expr {$latest - $earliest}] $skew_limit $earliest_pin $earliest $latest_pin [llength $sinks] $macro_pins]
}

# REGISTER GATES
# Looked up before the gated share, since flops behind a register gate count as behind its regional gate.
if {[catch find_register_gates message]} {
    verdict 0 $message
}

# GATED SHARE
set behind {}
foreach gate $regional_gates {
    set outputs [gate_output $gate]
    if {[llength $outputs] != 1} {
        verdict 0 "$gate: no gate output found"
        continue
    }
    foreach pin [sinks_behind $outputs] {
        dict set behind $pin $gate
    }
}
set flops 0
set gated 0
foreach pin [clock_sinks core_clk] {
    if {[is_macro_pin $pin]} {
        continue
    }
    incr flops
    if {[dict exists $behind [get_full_name $pin]]} {
        incr gated
    }
}
set share [expr {$flops ? double($gated) / $flops : 0.0}]
verdict [expr {$share >= $gated_share_limit}] [format "core_clk gated_share %.3f limit %.2f (%d of %d flops)" $share \
    $gated_share_limit $gated $flops]

# MACRO GATES
# Every SRAM clock pin sits behind one macro gate, and the pins behind each gate are listed with their arrivals.
set macro_gate_of {}
foreach gate $macro_gates {
    set outputs [gate_output $gate]
    if {[llength $outputs] != 1} {
        verdict 0 "$gate: no gate output found"
        continue
    }
    foreach name [sinks_behind $outputs] {
        set pin [get_pins $name]
        if {![is_macro_pin $pin]} {
            verdict 0 "$gate drives $name, which is no macro clock pin"
            continue
        }
        dict set macro_gate_of $name $gate
        puts $report [format "INFO %s behind %s at %.1f ps" $name $gate [sink_arrival $pin]]
    }
}
set macro_pins 0
set behind_gate 0
foreach clock $insertion_clocks {
    foreach pin [clock_sinks $clock] {
        if {[is_macro_pin $pin]} {
            incr macro_pins
            if {[dict exists $macro_gate_of [get_full_name $pin]]} {
                incr behind_gate
            } else {
                verdict 0 "[get_full_name $pin] is behind no macro gate"
            }
        }
    }
}
verdict [expr {$macro_pins > 0 && $behind_gate == $macro_pins}] \
    "macro clock pins behind a macro gate: $behind_gate of $macro_pins"

# GATE ENABLES
# Each enable is timed against its gate's clock pin, setup and hold, with the derates of the constraints.
foreach gate [concat $regional_gates $macro_gates] {
    if {![llength [get_pins -quiet $gate.u_icg/ENA]]} {
        verdict 0 "$gate: no gate found"
        continue
    }
    foreach delay {max min} {
        set path [enable_path $gate $delay]
        if {$path eq ""} {
            verdict 0 "$gate enable: no $delay path"
            continue
        }
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        verdict [expr {$slack >= 0}] [format "%s enable %s slack_ps %.1f from %s" $gate \
            [dict get {max setup min hold} $delay] $slack $start]
    }
}

# REGISTER GATE ENABLES
# Timed as the regional and macro gate enables are. Only a failing gate gets a line of its own.
set gate_failures 0
set worst {max {} min {}}
foreach gate $register_gates {
    foreach delay {max min} {
        set check [dict get {max setup min hold} $delay]
        set path [enable_path $gate $delay]
        if {$path eq ""} {
            verdict 0 "$gate enable: no $delay path"
            incr gate_failures
            continue
        }
        set slack [get_property $path slack]
        if {$slack < 0} {
            verdict 0 [format "%s enable %s slack_ps %.1f from %s" $gate $check $slack \
                [get_full_name [get_property $path startpoint]]]
            incr gate_failures
        }
        if {[dict get $worst $delay] eq "" || $slack < [lindex [dict get $worst $delay] 0]} {
            dict set worst $delay [list $slack $gate]
        }
    }
}
set summary [lmap delay {max min} {
    set entry [dict get $worst $delay]
    if {$entry eq ""} {
        format "worst %s slack_ps -" [dict get {max setup min hold} $delay]
    } else {
        format "worst %s slack_ps %.1f at %s" [dict get {max setup min hold} $delay] {*}$entry
    }
}]
verdict [expr {[llength $register_gates] > 0 && $gate_failures == 0}] \
    "register gate enables: [llength $register_gates] gates checked, [join $summary {, }]"

# FLOPS BEHIND REGISTER GATES
set register_gate_of {}
foreach gate $register_gates {
    set output [gate_output $gate]
    if {[llength $output] != 1} {
        verdict 0 "$gate: no gate output found"
        continue
    }
    foreach name [sinks_behind $output] {
        dict set register_gate_of $name $gate
    }
}
foreach clock $skew_clocks {
    set flops 0
    set gated 0
    set gates {}
    foreach pin [clock_sinks $clock] {
        if {[is_macro_pin $pin]} {
            continue
        }
        incr flops
        set name [get_full_name $pin]
        if {[dict exists $register_gate_of $name]} {
            incr gated
            dict set gates [dict get $register_gate_of $name] 1
        }
    }
    puts $report [format "INFO %s flops behind register gates: %d of %d, behind %d gates" $clock $gated $flops \
        [dict size $gates]]
}

puts $report "corner $corner failures $failures"
close $report
exit [expr {$failures > 0}]
