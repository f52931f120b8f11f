lassign $argv netlist package_file

# NETLIST
# Only the instance statements and the assigns of a flat netlist are read. Escaped names keep their backslash.
set file [open $netlist]
set text [read $file]
close $file
regsub -all {//[^\n]*} $text {} text

set loads_of {}
set master_of {}
set pins_of {}
set alias_of {}
set ports {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low name]} {
        if {$high eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
        continue
    }
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
        dict lappend alias_of $right $left
        continue
    }
    if {![regexp {^([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master inst body]} continue
    if {$master in {module wire input output inout}} continue
    dict set master_of $inst $master
    set pins {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)} $body] {
        if {$net eq ""} continue
        dict set pins $pin $net
        if {$pin ni {Y QN Q GCLK H L}} {
            dict lappend loads_of $net [list $inst $pin]
        }
    }
    dict set pins_of $inst $pins
}

set scan_flops [lsort [lmap inst [dict keys $master_of] {
    expr {[string match SDF* [dict get $master_of $inst]] ? $inst : [continue]}
}]]
set other_flops [lsort [lmap inst [dict keys $master_of] {
    expr {[regexp {^(DFF|DHL|DLL)} [dict get $master_of $inst]] ? $inst : [continue]}
}]]

# SHIFT PATH
# From a net, follow buffers and inverters to the scan inputs and scan_out ports that it reaches, with the number of
# inversions on the way. The functional loads of a flop's output are passed over.
proc targets_of {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue head]
        lassign $head net inversions
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[regexp {^scan_out\[\d+\]$} $net]} {
            lappend found [list port $net $inversions]
        }
        if {[dict exists $::alias_of $net]} {
            foreach alias [dict get $::alias_of $net] { lappend queue [list $alias $inversions] }
        }
        if {![dict exists $::loads_of $net]} continue
        foreach load [dict get $::loads_of $net] {
            lassign $load inst pin
            set master [dict get $::master_of $inst]
            if {$pin eq "SI" && [string match SDF* $master]} {
                lappend found [list flop $inst $inversions]
            } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
                lappend queue [list [dict get $::pins_of $inst Y] $inversions]
            } elseif {$pin eq "A" && [regexp {^(INV|CKINV)} $master]} {
                lappend queue [list [dict get $::pins_of $inst Y] [expr {$inversions + 1}]]
            }
        }
    }
    return $found
}

# CHAINS
set chain_ports [lsort -dictionary [lmap name [dict keys $ports] {
    expr {[regexp {^scan_in\[\d+\]$} $name] ? $name : [continue]}
}]]
set faults {}
set on_chain {}
set lengths {}
set inverts {}
foreach port $chain_ports {
    regexp {\[(\d+)\]} $port -> index
    set length 0
    set inversions 0
    set net $port
    set end ""
    while {1} {
        set targets [targets_of $net]
        if {[llength $targets] != 1} {
            set reached [lmap target $targets { lindex $target 1 }]
            lappend faults "chain $index forks or stops after $length flops, at net $net (reaches: $reached)"
            break
        }
        lassign [lindex $targets 0] kind name steps
        incr inversions $steps
        if {$kind eq "port"} {
            set end $name
            break
        }
        if {[dict exists $on_chain $name]} {
            lappend faults "chain $index meets $name a second time, after $length flops"
            break
        }
        dict set on_chain $name $index
        incr length
        incr inversions
        set net [dict get $pins_of $name QN]
    }
    if {$end ne "" && $end ne "scan_out\[$index\]"} {
        lappend faults "chain $index starts at $port and ends at $end"
    }
    puts [format "chain %2d  %5d flops  %5d inversions  ends at %s" $index $length $inversions \
        [expr {$end eq "" ? "nothing" : $end}]]
    lappend lengths $length
    lappend inverts [expr {$inversions % 2}]
}

# FLOPS OFF THE CHAINS
foreach inst $scan_flops {
    if {![dict exists $on_chain $inst]} { lappend faults "scan flop $inst is on no chain" }
}
puts "[llength $scan_flops] scan flops, [dict size $on_chain] on [llength $chain_ports] chains"
foreach inst $other_flops {
    puts "outside the chains: $inst ([dict get $master_of $inst])"
}
if {[llength $chain_ports] == 0} { lappend faults "the netlist has no scan_in port" }

# CHAIN TABLE
# The bench reads each chain's length and whether its output is inverted from this package.
set out [open $package_file w]
puts $out "package scan_chains_pkg;"
puts $out "  localparam int CHAINS = [llength $chain_ports];"
puts $out "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $out "  localparam bit INVERTED \[CHAINS\] = '{[join $inverts {, }]};"
puts $out "endpackage"
close $out

foreach fault $faults { puts "FAULT $fault" }
exit [expr {[llength $faults] > 0}]
