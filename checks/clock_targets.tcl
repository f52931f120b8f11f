set corner $::env(CHECK_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set insertion_limit 350.0
set skew_limit 80.0
set gated_share_limit 0.90
set insertion_clocks {core_clk mac_clk}
set skew_clocks {core_clk mac_clk hclk}
set gates {u_cg_bank0 u_cg_bank1 u_cg_bank2 u_cg_bank3 u_cg_qm u_cg_deq u_cg_cnt}
set macros {fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64}

# LIBRARIES
# One corner a session, as sign-off times it. The cells' Liberty comes first, since the first file read sets the
# time unit to the picoseconds of the constraints. The SRAM macros have a typical view only, which serves both corners.
set tag [dict get {slow SS fast FF} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
    foreach group [list INVBUF_${vt}_${tag}_nldm_220122.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                       AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach macro $macros {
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

# SINKS BY CLOCK
# A sink is the clock pin of an edge-triggered register or of an SRAM macro. Clock gates are part of the tree.
proc sinks_of {clock} {
    set sinks {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        if {![string match {ICG*} [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend sinks $pin
        }
    }
    return $sinks
}

# INSERTION AND SKEW
# Late arrivals at this corner, derates included. Skew is the spread of those arrivals over every sink of a clock.
foreach clock $skew_clocks {
    set sinks [sinks_of $clock]
    set macro_pins 0
    set latest -1e9
    set earliest 1e9
    foreach pin $sinks {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
            incr macro_pins
        }
        set arrival [get_property $pin arrival_max_rise]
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

# GATED SHARE
# The tree below each gate's output is walked through buffers and inverters; every register clock pin reached is
# behind that gate.
set behind {}
foreach gate $gates {
    set outputs [get_pins -quiet $gate.u_icg/GCLK]
    if {[llength $outputs] != 1} {
        verdict 0 "$gate: no gate output found"
        continue
    }
    set nets [get_nets -of_objects $outputs]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                set library_cell [get_lib_cells -of_objects $cell]
                if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
                    lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                } else {
                    dict set behind [get_full_name $pin] $gate
                }
            }
        }
        set nets $next
    }
}
set flops 0
set gated 0
foreach pin [sinks_of core_clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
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

# GATE ENABLES
# Each enable is timed against its gate's clock pin, setup and hold, with the derates of the constraints.
foreach gate $gates {
    foreach delay {max min} {
        set paths [find_timing_paths -to [get_pins -quiet $gate.u_icg/ENA] -path_delay $delay]
        if {[llength $paths] == 0} {
            verdict 0 "$gate enable: no $delay path"
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        verdict [expr {$slack >= 0}] [format "%s enable %s slack_ps %.1f from %s" $gate \
            [dict get {max setup min hold} $delay] $slack $start]
    }
}

puts $report "corner $corner failures $failures"
close $report
exit [expr {$failures > 0}]
