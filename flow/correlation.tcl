set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(CORRELATION_DB)
set spef $::env(CORRELATION_SPEF)
set_thread_count $::env(CORRELATION_THREADS)
if {![file exists $database]} {
    error "correlation: $database is missing"
}

# EXTRACTION
# "before" is release 1.7's extraction, by the layout tool's own extractor, and "after" the flow's procedure.
if {$::env(CORRELATION_STEP) eq "extract"} {
    source flow/kit.tcl
    source flow/extraction.tcl
    read_db $database
    source $platform/setRC.tcl
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} {
            puts [format "cut layer %s: %.1f ohm" [$layer getName] [$layer getResistance]]
        }
    }
    set extraction $::env(CORRELATION_EXTRACTION)
    if {$extraction eq "after"} {
        extract_routed $spef
    } elseif {$extraction eq "before"} {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
    } else {
        error "correlation: extraction $extraction is neither before nor after"
    }
    exit
}

# LIBRARIES
# One corner a session, as the sign-off times. The cells' Liberty comes first, since the first file read sets the
# time unit.
set corner $::env(CORRELATION_CORNER)
set tag [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    foreach group [list INVBUF_${vt}_${tag}_nldm_220122.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                       AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz \
                       SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach macro {fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# LAYOUT AND CONSTRAINTS
# The parasitics are read before the constraints and again after them, as the sign-off reads them, because the
# SDC's mean arrivals time the nets before its loads are set.
read_db $database
set ::clock_tree_built 1
foreach file [list $spef $::env(FLOW_SDC) $::env(CORRELATION_ENDPOINTS)] {
    if {![file exists $file]} {
        error "correlation: $file is missing"
    }
}
read_spef $spef
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
set_cmd_units -time ps

set out [open $::env(CORRELATION_OUT) w]
puts $out "database\t$database"
puts $out "spef\t$spef"
puts $out "sdc\t$::env(FLOW_SDC)"
puts $out "corner\t$corner"

# ENDPOINTS
# Setup and hold slack at each endpoint of the list, the worst over the checks at that pin.
set file [open $::env(CORRELATION_ENDPOINTS)]
foreach line [split [read $file] \n] {
    if {$line eq ""} {
        continue
    }
    lassign [split $line \t] kind name
    set endpoint [expr {$kind eq "port" ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
    if {[llength $endpoint] != 1} {
        error "correlation: endpoint $name is not in the layout"
    }
    set slacks [list [get_property $endpoint slack_max] [get_property $endpoint slack_min]]
    puts $out [join [list endpoint $kind $name {*}$slacks] \t]
}
close $file

# CLOCK NETS
# The trunk from the root buffer to the gates, the delay buffers in front of each gate or tap, and the nets at each
# gate's clock pins.
set block [ord::get_db_block]
proc net_of {instance pin} {
    set cell [[ord::get_db_block] findInst $instance]
    if {$cell eq "NULL"} {
        error "correlation: instance $instance is not in the layout"
    }
    [$cell findITerm $pin] getNet
}
set regions {bank0 bank1 bank2 bank3 qm deq cnt}
set macro_gates [lsort [lmap cell [$block getInsts] {
    expr {[string match {u_macro_gate_*.u_icg} [$cell getName]] ? [$cell getName] : [continue]}
}]]
set clock_nets [list root clock_root mux [[net_of u_core_clock_mux.u_mux Y] getName] \
    trunk_driver clock_trunk_driver trunk clock_trunk]
foreach region $regions {
    lappend clock_nets gate_$region [[net_of u_cg_$region.u_icg CLK] getName] \
        gclk_$region [[net_of u_cg_$region.u_icg GCLK] getName]
}
foreach net [lsort [lmap net [$block getNets] {
    expr {[string match {clock_tap_*} [$net getName]] ? [$net getName] : [continue]}
}]] {
    lappend clock_nets tap $net
}
foreach gate $macro_gates {
    regexp {^u_macro_gate_([^.]+)\.} $gate -> port
    lappend clock_nets gate_macro_$port [[net_of $gate CLK] getName] gclk_macro_$port [[net_of $gate GCLK] getName]
}
foreach net [lsort -dictionary [lmap net [$block getNets] {
    expr {[string match {clock_delay_*} [$net getName]] ? [$net getName] : [continue]}
}]] {
    lappend clock_nets delay $net
}
foreach {role name} $clock_nets {
    puts $out [join [list net $role $name] \t]
}

# CLOCK BRANCHES
# Arrival at each branch's input and root pins, and the late and early means over the register and macro clock pins
# below it, found through the branch's buffers and gates. The trunk buffer comes first, with every core_clk pin
# below it.
proc branch_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set cell [$iterm getInst]
                set master [[$cell getMaster] getName]
                if {[string match {BUF*} $master] || [string match {INV*} $master]} {
                    lappend next [[$cell findITerm Y] getNet]
                } elseif {[string match {ICG*} $master]} {
                    lappend next [[$cell findITerm GCLK] getNet]
                } else {
                    lappend sinks [$cell getName]/[[$iterm getMTerm] getName]
                }
            }
        }
        set nets $next
    }
    return $sinks
}
proc arrival {name {side max}} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "correlation: clock pin $name is not in the layout"
    }
    get_property $pin arrival_${side}_rise
}
set branches [list trunk clock_trunk_buf/A clock_trunk_buf/Y]
foreach region $regions {
    lappend branches $region u_cg_$region.u_icg/CLK u_cg_$region.u_icg/GCLK
}
lappend branches ungated clock_tap_ungated_buf/A clock_tap_ungated_buf/Y mac clock_tap_mac_buf/A clock_tap_mac_buf/Y
foreach gate $macro_gates {
    regexp {^u_macro_gate_([^.]+)\.} $gate -> port
    lappend branches macro_$port $gate/CLK $gate/GCLK
}
foreach {branch input root} $branches {
    set sinks [branch_sinks [net_of {*}[split $root /]]]
    if {![llength $sinks]} {
        error "correlation: branch $branch has no clock pins"
    }
    set late 0.0
    set early 0.0
    foreach sink $sinks {
        set late [expr {$late + [arrival $sink]}]
        set early [expr {$early + [arrival $sink min]}]
    }
    set count [llength $sinks]
    puts $out [join [list branch $branch $input [arrival $input] $root [arrival $root] [arrival $root min] $count \
        [expr {$late / $count}] [expr {$early / $count}]] \t]
}
close $out
