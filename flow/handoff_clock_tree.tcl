set regional_gates {u_cg_bank0 u_cg_bank1 u_cg_bank2 u_cg_bank3 u_cg_qm u_cg_deq u_cg_cnt}
set macro_gates [lmap port {fifo_write fifo_read link_read link_write0 link_write1 bank0 bank1 bank2 bank3} {
    string cat u_macro_gate_ $port .u_gate
}]
set sram_macros {fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64}

# SINKS BY CLOCK
# A sink is the clock pin of an edge-triggered register or of an SRAM macro. Clock gates are part of the tree.
# all_registers gives a register file only one of its two clock pins, so every SRAM clock pin is taken by the clocks
# that reach it.
proc clock_sinks {clock} {
    global sram_macros
    set sinks {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match {ICG*} $master] && $master ni $sram_macros} {
            lappend sinks $pin
        }
    }
    foreach macro $sram_macros {
        foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $macro" *] -filter "name =~ *clk"] {
            if {$clock in [lmap found [get_property $pin clocks] { get_name $found }]} {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

proc is_macro_pin {pin} {
    global sram_macros
    expr {[get_property [get_cells -of_objects $pin] ref_name] in $sram_macros}
}

# Late arrival at this corner, derates included; empty where the timer has none.
proc sink_arrival {pin} {
    get_property $pin arrival_max_rise
}

# GATED BRANCHES
proc gate_output {gate} {
    get_pins -quiet $gate.u_icg/GCLK
}

# REGISTER GATES
# Each register gate is named by its wrapper instance, as the regional and macro gates are, so that its cell is
# <gate>.u_icg. They are found by name in the loaded design, so this runs after the layout or netlist is read.
proc find_register_gates {} {
    global register_gates register_gate_cells
    set register_gates {}
    set register_gate_cells {}
    foreach cell [get_cells -quiet *u_reg_gate_*.u_icg] {
        set name [get_full_name $cell]
        if {![string match {ICG*} [get_property $cell ref_name]]} {
            error "$name is named as a register gate but is a [get_property $cell ref_name]"
        }
        lappend register_gates [string range $name 0 end-6]
        dict set register_gate_cells $name 1
    }
    if {![llength $register_gates]} {
        error "no register gate (*u_reg_gate_*.u_icg) in the design"
    }
    return $register_gates
}

# The tree below a gate's output is walked through buffers, inverters and register gates, and every other input
# reached is behind that gate. A register gate is entered at its clock pin and left at its output.
proc sinks_behind {output} {
    global register_gate_cells
    if {![info exists register_gate_cells]} {
        error "sinks_behind: the register gates have not been looked up"
    }
    set reached {}
    set nets [get_nets -of_objects $output]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                set library_cell [get_lib_cells -of_objects $cell]
                if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]
                    || ([dict exists $register_gate_cells [get_full_name $cell]]
                        && [get_property $pin lib_pin_name] eq "CLK")} {
                    lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                } else {
                    lappend reached [get_full_name $pin]
                }
            }
        }
        set nets $next
    }
    return $reached
}

# The worst enable path of a gate, timed against its clock pin; empty where there is none.
proc enable_path {gate delay} {
    lindex [find_timing_paths -to [get_pins -quiet $gate.u_icg/ENA] -path_delay $delay] 0
}
