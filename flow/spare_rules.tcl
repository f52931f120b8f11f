# Pins and ports that a net reaches through buffers and inverters, as {pin ITERM} or {port BTERM}. Repair and the
# port buffers put such cells into the scan chains.
proc loads_of {net} {
    set loads {}
    if {$net eq "NULL"} { return $loads }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            lappend loads {*}[loads_of [[$inst findITerm Y] getNet]]
        } else {
            lappend loads [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] { lappend loads [list port $bterm] }
    return $loads
}

# A logic spare is in use once an output drives a net. A flop is in use once its D leaves the cluster's low net or
# its QN reaches more than the next SI or a scan_out port of its chain.
proc used {inst prefix} {
    if {[[$inst getMaster] isSequential]} {
        set data [[$inst findITerm D] getNet]
        if {$data eq "NULL" || [$data getName] ne "${prefix}_lo"} { return 1 }
        foreach load [loads_of [[$inst findITerm QN] getNet]] {
            lassign $load kind object
            if {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} continue
            if {$kind eq "port" && [string match scan_out* [$object getName]]} continue
            return 1
        }
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 1 }
    }
    return 0
}
