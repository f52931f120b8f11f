set block [ord::get_db_block]

proc is_buffer {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# SI pins and scan_out ports that a net reaches through buffers and inverters, as {si ITERM} or {port BTERM}.
proc shift_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list si $iterm]
        } elseif {[is_buffer $inst]} {
            lappend found {*}[shift_loads [[$inst findITerm Y] getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
    }
    return $found
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc shared_leaves {order} {
    set count 0
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} { incr count }
    }
    return $count
}

# CHAINS AS STITCHED
# Each chain is traced from scan_in through SI and QN to its scan_out. The net that reaches the first SI keeps any
# port buffer behind scan_in. At the far end, the move is made at the first pin of the way to scan_out that serves
# nothing else, so that a port buffer stays and logic that the last QN also drives stays on it.
set chains {}
set heads {}
set tails {}
set chained {}
foreach domain $scan_chain_domains {
    set index [llength $chains]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set order {}
    while {1} {
        set loads [shift_loads $net]
        if {[llength $loads] != 1} {
            error "scan: chain $index forks or stops after [llength $order] flops, at net [$net getName]"
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "port"} break
        set inst [$load getInst]
        if {[dict exists $chained [$inst getName]]} {
            error "scan: chain $index meets [$inst getName] a second time"
        }
        dict set chained [$inst getName] $domain
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {[$load getName] ne "scan_out\[$index\]" || ![llength $order]} {
        error "scan: chain $index runs from scan_in\[$index\] to [$load getName] through [llength $order] flops"
    }
    lappend heads [[[lindex $order 0] findITerm SI] getNet]

    set tail [list port $load]
    set net [$load getNet]
    while {[load_count $net] == 1} {
        set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {[$driver getInst] eq [lindex $order end]} break
        set input [[$driver getInst] findITerm A]
        set tail [list pin $input]
        set net [$input getNet]
    }
    lappend tails $tail
    lappend chains [list $domain $order]
}

# DOMAINS
# Read from the timer with the functional clocks, as at the first stitch.
set domain_of {}
foreach clock $scan_domains {
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
}

# Register or port behind a data pin, through buffers and inverters.
proc data_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return {} }
        if {[[$driver getMaster] isSequential]} { return [list register $driver] }
        if {![is_buffer $driver]} { return {} }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

# SYNCHRONISERS
# As at the first stitch, a first stage reads another domain's register or an input port, and its single reader in
# its own domain is its second stage. A pair moves as one unit, and a first stage alone never ends a chain.
set readers_of {}
foreach name [dict keys $chained] {
    set inst [$block findInst $name]
    lassign [data_source [[$inst findITerm D] getNet]] kind source
    if {$kind eq "register"} { dict lappend readers_of [$source getName] $inst }
}
set first_stages {}
set second_of {}
foreach name [dict keys $chained] {
    set inst [$block findInst $name]
    lassign [data_source [[$inst findITerm D] getNet]] kind source
    if {$kind eq ""} continue
    if {$kind eq "register"} {
        if {![dict exists $domain_of [$source getName]]} continue
        if {[dict get $domain_of [$source getName]] eq [dict get $chained $name]} continue
    }
    lappend first_stages $name
    if {[dict exists $readers_of $name]} {
        set seconds [lmap reader [dict get $readers_of $name] {
            expr {[dict get $chained [$reader getName]] eq [dict get $chained $name] ? $reader : [continue]}
        }]
        if {[llength $seconds] == 1} { dict set second_of $name [lindex $seconds 0] }
    }
}
puts "scan: [llength $first_stages] first synchroniser stages, [dict size $second_of] of them with a second stage"

# UNITS BY LEAF
# A unit is one flop, or a first stage with its second stage, and belongs to the leaf net that clocks its first flop.
set taken {}
set units_of {}
set leaves_of {}
set leaf_of {}
set pairs [lmap name [dict keys $second_of] { $block findInst $name }]
foreach inst [concat $pairs {*}[lmap chain $chains { lindex $chain 1 }]] {
    set name [$inst getName]
    if {[dict exists $taken $name]} continue
    set members [list $inst]
    if {[dict exists $second_of $name] && ![dict exists $taken [[dict get $second_of $name] getName]]} {
        lappend members [dict get $second_of $name]
    }
    foreach member $members { dict set taken [$member getName] 1 }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $units_of $leaf]} { dict lappend leaves_of [dict get $chained $name] $leaf }
    lassign [$inst getLocation] x y
    dict lappend units_of $leaf [list $x $y $members]
    foreach member $members { dict set leaf_of [$member getName] $leaf }
}

# CHAIN ENDS
# Each chain keeps the units at its two ends, which the first stitch placed near the scan ports. Their flops are the
# port registers of scan_in and scan_out, which must stay near the registers' mean clock arrival, and a leaf far
# from it put three of them outside the port skew in one trial. Only the units between the ends move.
proc take_unit {name} {
    global units_of leaf_of
    set leaf [dict get $leaf_of $name]
    set units [dict get $units_of $leaf]
    for {set position 0} {$position < [llength $units]} {incr position} {
        if {$name in [lmap member [lindex $units $position 2] { $member getName }]} {
            dict set units_of $leaf [lreplace $units $position $position]
            return [lindex $units $position]
        }
    }
    error "scan: $name is in no unit of its leaf"
}
set ends {}
foreach chain $chains {
    set head [take_unit [[lindex $chain 1 0] getName]]
    set tail [take_unit [[lindex $chain 1 end] getName]]
    lappend ends [list $head $tail]
}
dict for {domain leaves} $leaves_of {
    dict set leaves_of $domain [lmap leaf $leaves { expr {[llength [dict get $units_of $leaf]] ? $leaf : [continue]} }]
}

# The units of one leaf, each the nearest one left to the one before, from the given point on.
proc leaf_order {units x y} {
    set order {}
    while {[llength $units]} {
        set best 0
        set best_distance inf
        set position 0
        foreach unit $units {
            set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
            if {$distance < $best_distance} {
                set best $position
                set best_distance $distance
            }
            incr position
        }
        set unit [lindex $units $best]
        lappend order $unit
        set units [lreplace $units $best $best]
        lassign $unit x y
    }
    return $order
}

# ORDER BY LEAF
# A domain's leaves are cut into stripes of about equal flop count across the scan ports' edge, one a chain, and its
# chains take them in order along that edge (west to east on the south edge, south to north on the east edge). Each
# stripe runs away from the edge over the centroids of its first half's leaves and back over its second half's, so a
# chain starts and ends near the scan ports, and it leaves a leaf only once all of the leaf's flops are on it.
set scan_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
if {[$scan_box yMin] == [[$block getDieArea] yMin]} {
    lassign {0 1 -increasing -decreasing} across depth away toward
    set edge [[$block getCoreArea] yMin]
} elseif {[$scan_box xMax] == [[$block getDieArea] xMax]} {
    lassign {1 0 -decreasing -increasing} across depth away toward
    set edge [[$block getCoreArea] xMax]
} else {
    error "scan: the scan ports stand neither on the south nor on the east edge"
}
set indices_of {}
for {set index 0} {$index < [llength $chains]} {incr index} {
    dict lappend indices_of [lindex $chains $index 0] $index
}
set orders {}
dict for {domain indices} $indices_of {
    set count [llength $indices]
    set places {}
    set total 0
    foreach leaf [dict get $leaves_of $domain] {
        set size 0
        set sum_x 0.0
        set sum_y 0.0
        foreach unit [dict get $units_of $leaf] {
            incr size [llength [lindex $unit 2]]
            set sum_x [expr {$sum_x + [lindex $unit 0]}]
            set sum_y [expr {$sum_y + [lindex $unit 1]}]
        }
        set unit_count [llength [dict get $units_of $leaf]]
        lappend places [list [expr {$sum_x / $unit_count}] [expr {$sum_y / $unit_count}] $size $leaf]
        incr total $size
    }
    set places [lsort -real -index $across $places]
    set stripes [lrepeat $count {}]
    set done 0
    foreach place $places {
        set stripe [expr {min($count - 1, int($count * ($done + [lindex $place 2] / 2.0) / $total))}]
        lset stripes $stripe [concat [lindex $stripes $stripe] [list $place]]
        incr done [lindex $place 2]
    }
    set sequence {}
    if {$across == 0} {
        set x [lindex $places 0 0]
        set y $edge
    } else {
        set x $edge
        set y [lindex $places 0 1]
    }
    foreach stripe $stripes {
        set half [expr {[llength $stripe] / 2}]
        set up [lsort -real $away -index $depth [lrange $stripe 0 [expr {$half - 1}]]]
        set down [lsort -real $toward -index $depth [lrange $stripe $half end]]
        foreach place [concat $up $down] {
            set units [leaf_order [dict get $units_of [lindex $place 3]] $x $y]
            lappend sequence {*}$units
            lassign [lindex $units end] x y
        }
    }

    # CHAIN LENGTHS
    # Each chain takes as many flops as it had, give or take a synchroniser pair, and the domain's last chain takes
    # the rest, between its two kept ends.
    foreach index $indices {
        lassign [lindex $ends $index] head tail
        if {$index == [lindex $indices end]} {
            set path $sequence
        } else {
            set target [expr {[llength [lindex $chains $index 1]] - [llength [lindex $head 2]] - [llength [lindex $tail 2]]}]
            set size 0
            set cut 0
            foreach unit $sequence {
                if {$size >= $target} break
                incr size [llength [lindex $unit 2]]
                incr cut
            }
            set path [lrange $sequence 0 [expr {$cut - 1}]]
            set sequence [lrange $sequence $cut end]
        }
        set path [concat [list $head] $path [list $tail]]
        set order {}
        foreach unit $path { lappend order {*}[lindex $unit 2] }
        dict set orders $index $order
    }
}
set placed [tcl::mathop::+ {*}[lmap order [dict values $orders] { llength $order }]]
if {$placed != [dict size $chained]} {
    error "scan: $placed of [dict size $chained] flops placed on the new chains"
}

# STITCH
# Every SI pin and far-end pin leaves its net first. Each chain then starts on its old head net, each QN feeds the
# next SI, and the last QN takes the far-end pin.
set touched {}
foreach chain $chains {
    foreach inst [lindex $chain 1] {
        set pin [$inst findITerm SI]
        lappend touched [[$pin getNet] getName]
        $pin disconnect
    }
}
foreach tail $tails {
    set pin [lindex $tail 1]
    lappend touched [[$pin getNet] getName]
    $pin disconnect
}
for {set index 0} {$index < [llength $chains]} {incr index} {
    set previous [lindex $heads $index]
    foreach inst [dict get $orders $index] {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    [lindex $tails $index 1] connect $previous
}

# BUFFERS WITHOUT LOADS
# Buffers and inverters that fed only SI pins now drive nothing, and go with their nets.
set removed 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [load_count $net] == 0} {
        set driver [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength $driver] != 1 || ![is_buffer $driver] || [$driver isDoNotTouch]} break
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $next
    }
}

# SUMMARY
set joins 0
set shared_before 0
set shared_after 0
for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] domain old
    set new [dict get $orders $index]
    set before [shared_leaves $old]
    set after [shared_leaves $new]
    incr joins [expr {[llength $new] - 1}]
    incr shared_before $before
    incr shared_after $after
    puts [format "scan: chain %2d on %-8s %5d flops (%d before), %5d of %5d joins on one leaf (%d before)" \
        $index $domain [llength $new] [llength $old] $after [expr {[llength $new] - 1}] $before]
}
puts "scan: $shared_after of $joins joins on one leaf, $shared_before before"
puts "scan: $removed buffers and inverters that fed only SI pins removed"
