# DOMAINS
# Chains stay inside one clock domain, so no lockup latches are needed. The domain of each flop is read from the
# timer with the functional clocks.
set block [ord::get_db_block]
set domain_of {}
foreach clock $scan_domains {
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
}

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# What drives a net through buffers and inverters: {register INST}, {port NAME} or nothing.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return {} }
        set master [$driver getMaster]
        if {[$master isSequential]} { return [list register $driver] }
        if {![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} { return {} }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

# SYNCHRONISERS
# A first stage takes its D, through nothing but buffers and inverters, from a register of another domain or from
# an input port. It is stitched straight into its second stage, so the shift path adds no load between them and no
# chain ends on it. Input registers of a clocked port are taken the same way, which costs nothing.
set flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { lappend flops $inst }
}
set second_of {}
set readers_of {}
foreach inst $flops {
    lassign [source_of [[$inst findITerm D] getNet]] kind source
    if {$kind eq "register"} { dict lappend readers_of [$source getName] $inst }
}
set first_stages {}
foreach inst $flops {
    set name [$inst getName]
    lassign [source_of [[$inst findITerm D] getNet]] kind source
    if {$kind eq ""} continue
    if {$kind eq "register"} {
        if {![dict exists $domain_of [$source getName]]} continue
        if {[dict get $domain_of [$source getName]] eq [dict get $domain_of $name]} continue
    }
    lappend first_stages $name
    if {[dict exists $readers_of $name]} {
        set seconds [lmap reader [dict get $readers_of $name] {
            expr {[dict get $domain_of [$reader getName]] eq [dict get $domain_of $name] ? $reader : [continue]}
        }]
        if {[llength $seconds] == 1} { dict set second_of $name [lindex $seconds 0] }
    }
}

puts "scan: [llength $first_stages] flops read another domain or a port, [dict size $second_of] of them with one reader"

# UNITS
# A unit is one flop, or a first stage with its second stage; pairs are taken first.
set ordered [concat [lmap inst $flops { expr {[dict exists $second_of [$inst getName]] ? $inst : [continue]} }] $flops]
set taken {}
set units {}
foreach inst $ordered {
    set name [$inst getName]
    if {[dict exists $taken $name]} continue
    # A flop that no clock reaches is a fault of the netlist; it joins the first domain's chains and is named.
    if {![dict exists $domain_of $name]} {
        puts "scan: $name is clocked by none of $scan_domains"
        dict set domain_of $name [lindex $scan_domains 0]
    }
    set members [list $inst]
    if {[dict exists $second_of $name] && ![dict exists $taken [[dict get $second_of $name] getName]]} {
        lappend members [dict get $second_of $name]
    }
    foreach member $members { dict set taken [$member getName] 1 }
    lassign [$inst getLocation] x y
    dict lappend units [dict get $domain_of $name] [list $x $y $members]
}

# CHAIN COUNT
set chain_counts {}
foreach domain $scan_chain_domains {
    dict incr chain_counts $domain
}

# ORDER BY LOCATION
# Each domain is cut into stripes of equal flop count across the scan ports' edge, one a chain. A chain runs away
# from that edge along the first half of its stripe and back along the second, so it starts and ends near the ports.
# On the south edge the stripes are vertical and taken from west to east, on the east edge horizontal and taken from
# south to north.
set scan_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
if {[$scan_box yMin] == [[$block getDieArea] yMin]} {
    lassign {0 1 -increasing -decreasing} across depth away toward
} elseif {[$scan_box xMax] == [[$block getDieArea] xMax]} {
    lassign {1 0 -decreasing -increasing} across depth away toward
} else {
    error "scan: the scan ports stand neither on the south nor on the east edge"
}
set chains_of {}
dict for {domain list} $units {
    set count [dict get $chain_counts $domain]
    set list [lsort -integer -index $across $list]
    set size [expr {int(ceil(double([llength $list]) / $count))}]
    for {set i 0} {$i < $count} {incr i} {
        set stripe [lrange $list [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set up [lsort -integer $away -index $depth [lrange $stripe 0 [expr {$half - 1}]]]
        set down [lsort -integer $toward -index $depth [lrange $stripe $half end]]
        set path [concat $up $down]
        # The last unit must be neither a lone first stage nor a spare flop, so the nearest unit that may end the
        # chain moves to the end. The port buffer cannot go after a spare, which is dont_touch.
        for {set last [expr {[llength $path] - 1}]} {$last > 0} {incr last -1} {
            set members [lindex $path $last 2]
            set name [[lindex $members end] getName]
            if {!([llength $members] == 1 && $name in $first_stages) && ![string match spare_* $name]} break
        }
        set path [concat [lreplace $path $last $last] [list [lindex $path $last]]]
        set order {}
        foreach unit $path { lappend order {*}[lindex $unit 2] }
        dict lappend chains_of $domain $order
    }
}

# CHAIN INDEX
# A domain's chains take its indices in stripe order.
set chains {}
foreach domain $scan_chain_domains {
    lappend chains [list $domain [lindex [dict get $chains_of $domain] 0]]
    dict set chains_of $domain [lrange [dict get $chains_of $domain] 1 end]
}

# STITCH
# scan_in feeds the first SI, each QN the next SI, and the last QN drives scan_out in place of the RTL's constant.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
set index 0
foreach chain $chains {
    lassign $chain domain order
    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    # Drop the constant's driver, and its tie cell, once they feed nothing.
    foreach net [list $old] {
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads]} break
            set next NULL
            foreach iterm [$net getITerms] {
                set driver [$iterm getInst]
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set next [$input getNet] }
                }
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $net
            set net $next
        }
    }
    puts [format "scan: chain %2d on %-8s %5d flops" $index $domain [llength $order]]
    incr index
}
