# openroad -exit checks/clock_targets.tcl, with CHECK_CORNER, CHECK_NETLIST, CHECK_SPEF, CHECK_SDC and CHECK_OUT

set corner $::env(CHECK_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set insertion_limit 350.0
set skew_limit 80.0
set gated_share_limit 0.90

# LIBRARIES
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_*.lib*] {
    read_liberty $library
}
foreach macro {fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
read_verilog $::env(CHECK_NETLIST)
link_design cirebon_ibuf
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

# SINKS BY DOMAIN
# A sink is a register or macro clock pin. Its domain is the clock that reaches it in functional mode.
proc sinks_of {clock} {
    set sinks {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        lappend sinks $pin
    }
    return $sinks
}

set report [open $::env(CHECK_OUT) w]
set failures 0
foreach clock {core_clk mac_clk} {
    set sinks [sinks_of $clock]
    if {[llength $sinks] == 0} {
        puts $report "FAIL $clock: no clock pins found"
        incr failures
        continue
    }
    set latest -1e9
    set earliest 1e9
    set latest_pin ""
    set earliest_pin ""
    foreach pin $sinks {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late == "" || $early == ""} {
            puts $report "FAIL $clock: no arrival at [get_full_name $pin]"
            incr failures
            continue
        }
        if {$late > $latest} {
            set latest $late
            set latest_pin [get_full_name $pin]
        }
        if {$late < $earliest} {
            set earliest $late
            set earliest_pin [get_full_name $pin]
        }
    }
    set spread [expr {$latest - $earliest}]
    set verdict [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}]
    if {$verdict == "FAIL"} {
        incr failures
    }
    puts $report [format "%s %s insertion_ps %.1f limit %.0f at %s" $verdict $clock $latest $insertion_limit $latest_pin]
    set verdict [expr {$spread <= $skew_limit ? "PASS" : "FAIL"}]
    if {$verdict == "FAIL"} {
        incr failures
    }
    puts $report [format "%s %s skew_ps %.1f limit %.0f between %s and %s over %d sinks" $verdict $clock $spread \
        $skew_limit $latest_pin $earliest_pin [llength $sinks]]
}

# GATED SHARE
# Flops of core_clk behind one of the seven regional gates, counted from each gate's output through the tree.
set gated {}
foreach gate {u_cg_bank0 u_cg_bank1 u_cg_bank2 u_cg_bank3 u_cg_qm u_cg_deq u_cg_cnt} {
    set outputs [get_pins -quiet -hierarchical $gate*/GCLK]
    if {[llength $outputs] != 1} {
        puts $report "FAIL gate $gate: [llength $outputs] output pins found"
        incr failures
        continue
    }
    foreach pin [all_fanout -from $outputs -endpoints_only -flat] {
        dict set gated [get_full_name $pin] 1
    }
}
set flops 0
set behind 0
foreach pin [all_registers -edge_triggered -clock_pins -clock core_clk] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} {
        continue
    }
    incr flops
    if {[dict exists $gated [get_full_name $pin]]} {
        incr behind
    }
}
set share [expr {$flops > 0 ? double($behind) / $flops : 0.0}]
set verdict [expr {$share >= $gated_share_limit ? "PASS" : "FAIL"}]
if {$verdict == "FAIL"} {
    incr failures
}
puts $report [format "%s core_clk gated_share %.3f limit %.2f (%d of %d flops)" $verdict $share $gated_share_limit \
    $behind $flops]

# GATE ENABLES
# Each regional gate's enable is timed as a clock-gating check, setup and hold.
foreach gate {u_cg_bank0 u_cg_bank1 u_cg_bank2 u_cg_bank3 u_cg_qm u_cg_deq u_cg_cnt} {
    foreach delay {max min} {
        set paths [find_timing_paths -to [get_pins -quiet -hierarchical $gate*/ENA] -path_delay $delay]
        if {[llength $paths] == 0} {
            puts $report "FAIL gate $gate enable: no $delay path"
            incr failures
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
        if {$verdict == "FAIL"} {
            incr failures
        }
        puts $report [format "%s gate %s enable %s slack_ps %.1f" $verdict $gate $delay $slack]
    }
}

puts $report "corner $corner failures $failures"
close $report
if {$failures > 0} {
    exit 1
}
