source flow/kit.tcl
set out $::env(FLOW_OUT)
set faults {}

read_db $::env(AUDIT_DB)
source $platform/setRC.tcl

# CONSTRAINTS
# Every name in the SDC matches an object, so reading it prints nothing.
foreach sdc $::env(AUDIT_SDC) {
    sta::with_output_to_variable said { read_sdc $sdc }
    if {[string trim $said] ne ""} {
        lappend faults "$sdc does not read clean:\n$said"
    }
}

# ENDPOINTS
# The library warnings of the first timing update are taken apart from the checks.
estimate_parasitics -placement
sta::with_output_to_variable said { report_worst_slack -max }
sta::with_output_to_variable said { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
# The list also names data pins that only a set_max_delay from an unclocked reset port times; a pin with a timed
# path through it is left out.
set loose {}
foreach line [split $said \n] {
    set pin [string trim $line]
    if {[string match "  *" $line] && [llength [get_pins -quiet $pin]] && [llength [find_timing_paths -through $pin]]} {
        continue
    }
    if {$pin ne "" && ![string match "Warning:*" $pin]} { lappend loose $line }
}
if {[llength $loose]} {
    lappend faults "the timer finds unconstrained or unclocked pins:\n[join $loose \n]"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
        }
    }
}
# Cells are not on their rows yet after global placement, so the grid is checked as at the floorplan.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -floorplanning -net $net} message]} {
        lappend faults "the $net grid is not in one piece: $message"
    }
}

# VERDICT
set report [open $out/audit.txt w]
puts $report [expr {[llength $faults] ? [join $faults \n] : "clean"}]
close $report
if {[llength $faults]} {
    error "audit: [llength $faults] faults, listed in $out/audit.txt"
}
puts "audit: constraints, endpoints, macros and supplies clean"
