set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CLUSTER CONTENTS
# Each cluster fills two rows, its cells dealt widest first to the shorter row.
set members {}
foreach {kind master_name count} $spare_cluster {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare cells: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend members [list $kind $index $master [$master getWidth]]
    }
}
set halves {{} {}}
set half_widths {0 0}
foreach member [lsort -integer -decreasing -index 3 $members] {
    set side [expr {[lindex $half_widths 0] <= [lindex $half_widths 1] ? 0 : 1}]
    lset halves $side [concat [lindex $halves $side] [list $member]]
    lset half_widths $side [expr {[lindex $half_widths $side] + [lindex $member 3]}]
}
set cluster_width [tcl::mathfunc::max {*}$half_widths]

# LEGAL SPANS
# Rows are already cut at the macros' halos. Placement blockages, the bank channel mouths among them, are taken out
# of every row that they cross.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach blockage [$block getBlockages] {
        set keep [$blockage getBBox]
        if {[$keep yMax] <= [$box yMin] || [$keep yMin] >= [$box yMax]} continue
        set cut {}
        foreach piece $pieces {
            lassign $piece low high
            if {[$keep xMin] > $low} { lappend cut [list $low [expr {min($high, [$keep xMin])}]] }
            if {[$keep xMax] < $high} { lappend cut [list [expr {max($low, [$keep xMax])}] $high] }
        }
        set pieces [lmap piece $cut { expr {[lindex $piece 1] > [lindex $piece 0] ? $piece : [continue]} }]
    }
    foreach piece $pieces {
        dict lappend spans [$box yMin] [list {*}$piece [$row getOrient]]
    }
}

# Centres at which both rows of a pair hold the whole cluster.
proc pair_spans {lower upper width} {
    set found {}
    foreach a $lower {
        foreach b $upper {
            set low [expr {max([lindex $a 0], [lindex $b 0]) + $width / 2}]
            set high [expr {min([lindex $a 1], [lindex $b 1]) - $width / 2}]
            if {$high >= $low} { lappend found [list $low $high] }
        }
    }
    return $found
}

# GRID
# A grid point on a macro, its halo or a channel mouth moves to the nearest place where the cluster fits. A point
# that would move more than half a pitch in either direction has no rows near it and is dropped.
set columns [expr {max(1, round([$core dx] / double($micron) / $spare_pitch))}]
set grid_rows [expr {max(1, round([$core dy] / double($micron) / $spare_pitch))}]
set step_x [expr {[$core dx] / double($columns)}]
set step_y [expr {[$core dy] / double($grid_rows)}]
set levels [lsort -integer [dict keys $spans]]
set sites {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
        set y [expr {[$core yMin] + ($row + 0.5) * $step_y}]
        set best {}
        foreach level $levels {
            set above [expr {$level + $row_height}]
            if {![dict exists $spans $above]} continue
            set middle [expr {$level + $row_height}]
            if {abs($middle - $y) > $step_y / 2} continue
            foreach span [pair_spans [dict get $spans $level] [dict get $spans $above] $cluster_width] {
                set place [expr {min(max($x, [lindex $span 0]), [lindex $span 1])}]
                set distance [expr {abs($place - $x) + abs($middle - $y)}]
                if {abs($place - $x) <= $step_x / 2 && ($best eq "" || $distance < [lindex $best 0])} {
                    set best [list $distance $place $level]
                }
            }
        }
        if {$best ne ""} {
            lappend sites [list [format "spare_r%02d_c%02d" $row $column] {*}[lrange $best 1 2]]
        }
    }
}

# CLOCKS OF THE SPARE FLOPS
# A spare flop takes the clock net of the nearest flop behind a regional gate, on mac_clk or on hclk, so that it
# joins that branch's tree. The ungated core branch is left to the registers that need it.
set clock_nets {}
foreach region {bank0 bank1 bank2 bank3 qm deq cnt} {
    lappend clock_nets [[[$block findInst u_cg_$region.u_icg] findITerm GCLK] getNet]
}
foreach mux {u_mac_clock_mux.u_mux u_hclk_clock_mux.u_mux} {
    lappend clock_nets [[[$block findInst $mux] findITerm Y] getNet]
}
set clocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] ni $clock_nets} continue
    lassign [$inst getLocation] fx fy
    lappend clocked [list $fx $fy [$clock getNet]]
}
proc nearest_clock {x y} {
    set best ""
    foreach flop $::clocked {
        lassign $flop fx fy net
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    lindex $best 1
}

# The mean of the cells' centres, which the reach is measured to, with both rows centred on x.
proc cluster_mean {x} {
    set total 0.0
    foreach half $::halves width $::half_widths {
        set left [expr {$x - $width / 2.0}]
        foreach member $half {
            set total [expr {$total + $left + [lindex $member 3] / 2.0}]
            set left [expr {$left + [lindex $member 3]}]
        }
    }
    expr {$total / [llength $::members]}
}

# A domain that is nearest to no cluster, as hclk can be, gives its clock to the cluster nearest its flops' centroid.
set clock_of {}
foreach site $sites {
    lassign $site prefix centre level
    dict set clock_of $prefix [nearest_clock $centre [expr {$level + $row_height}]]
}
foreach mux {u_mac_clock_mux.u_mux u_hclk_clock_mux.u_mux} {
    set net [[[$block findInst $mux] findITerm Y] getNet]
    if {$net in [dict values $clock_of]} continue
    set flops [lmap flop $clocked { expr {[lindex $flop 2] eq $net ? $flop : [continue]} }]
    set x [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 0 }]] / double([llength $flops])}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 1 }]] / double([llength $flops])}]
    set best ""
    foreach site $sites {
        lassign $site prefix centre level
        set distance [expr {abs($centre - $x) + abs($level + $row_height - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $prefix] }
    }
    dict set clock_of [lindex $best 1] $net
}

# CLUSTERS
# Combinational spares and ties are dont_touch at once. The flops are left free until the chains are stitched. Every
# spare stays fixed through the second global placement and is legalised with the rest.
set scan_enable [$block findNet scan_en]
set spare_insts {}
foreach site $sites {
    lassign $site prefix centre level
    set high [odb::dbNet_create $block ${prefix}_hi]
    set low [odb::dbNet_create $block ${prefix}_lo]
    set clock [dict get $clock_of $prefix]
    set shift [expr {$centre - [cluster_mean $centre]}]
    foreach half $halves width $half_widths y [list $level [expr {$level + $row_height}]] {
        set orient [lindex [dict get $spans $y] 0 2]
        set x [expr {$site_width * round(($centre + $shift - $width / 2.0) / $site_width)}]
        foreach member $half {
            lassign $member kind index master
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [$master getWidth]}]
            lappend spare_insts $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set pin [[$iterm getMTerm] getName]
                if {$kind eq "tiehi" && $pin eq "H"} {
                    $iterm connect $high
                } elseif {$kind eq "tielo" && $pin eq "L"} {
                    $iterm connect $low
                } elseif {$kind eq "flop"} {
                    switch $pin {
                        D { $iterm connect $low }
                        SE { $iterm connect $scan_enable }
                        CLK { $iterm connect $clock }
                        QN { $iterm connect [odb::dbNet_create $block ${prefix}_${kind}_${index}_qn] }
                    }
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect [expr {$kind in $spare_tied_high ? $high : $low}]
                }
            }
            if {$kind ne "flop"} { $inst setDoNotTouch 1 }
        }
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
}
global_connect
puts [format "spare cells: %d clusters of %d cells on a %d x %d grid, %.2f x %.2f um pitch" [llength $sites] \
    [llength $members] $columns $grid_rows [expr {$step_x / $micron}] [expr {$step_y / $micron}]]
