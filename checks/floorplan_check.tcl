# OUTLINES
# Each outline's die, pin sides, clock entry, macro places and free-map region. Macros are taken in name or x order,
# each with its orientation (* for any) and the core edge that it stands flush with (- for none).
set outline [expr {[info exists ::env(CHECK_OUTLINE)] ? $::env(CHECK_OUTLINE) : ""}]
switch -- $outline {
    wide {
        set die_size {231.12 166.32}
        set aspect 1.4
        set sides {rx_* left pause_req* left tx_* right ahb_* top *clk bottom *rst_n bottom scan_* bottom}
        set clock_entry {bottom 2.0 core_clk}
        set flush 0.06
        set macro_rules [list fakeram7_256x256 name {MY yMax R0 yMax MY yMax R0 yMax} \
            fakeregfile_32x46 name [lrepeat 6 MY xMin] fakeregfile_128x64 name {R0 yMin MY yMin}]
        set link_orients {}
        set fifo_top {}
        set free_map_rule {$y < $bank_south && $x > $link_east}
        set free_map_place "south of the banks and east of the link macros"
    }
    tall {
        set die_size {166.32 231.12}
        set aspect [expr {1 / 1.4}]
        set sides {rx_* top pause_req* top tx_* bottom ahb_* left *clk right *rst_n right scan_* right}
        set clock_entry {right 10.0 core_clk mac_clk hclk scan_clk}
        set flush 0.048
        set macro_rules [list fakeram7_256x256 x {MY xMin MY xMin R0 xMax R0 xMax} \
            fakeregfile_32x46 x {R0 - R0 - R0 - MY - MY - MY -} fakeregfile_128x64 x {MY xMin R0 xMax}]
        set fifo_top yMax
        set link_orients {MY R0}
        # From release 1.8 free map 3 sits in the east column's middle gap beside its bank and the link macro, with
        # the block's setup met; a free map over a bank's span of either column still fails.
        set free_map_rule {($x > $west_column && $x < $east_column) || ($y > $gap_south && $y < $gap_north)}
        set free_map_place "between the bank columns or in a column's middle gap"
    }
    default {
        puts "floorplan check: CHECK_OUTLINE is '$outline', not wide or tall"
        exit 1
    }
}

# The flow's settings take their outline from FLOW_OUTLINE, so they are read for the outline under check.
set ::env(FLOW_OUTLINE) $outline
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/spare_rules.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set faults {}
proc um {dbu} { expr {$dbu / double($::micron)} }
proc fault {text} { lappend ::faults $text }

# OUTLINE AND UTILISATION
# Cells, taps and macros over the core, without the fill and decap of a routed layout. The outline's rounding to
# whole 2.16 um steps may take two points off the 54% start, and placement and its repairs may add up to 12.
set width [um [$die dx]]
set height [um [$die dy]]
if {abs($width - [lindex $die_size 0]) > 0.001 || abs($height - [lindex $die_size 1]) > 0.001} {
    fault "die is $width x $height um, not [join $die_size { x }]"
}
if {abs($width / $height - $aspect) > 0.02} { fault [format "outline %s x %s is not %.3g:1" $width $height $aspect] }
if {$width * $height > 38440.0} { fault [format "die area %.1f um2 is over 38440" [expr {$width * $height}]] }
set margin [expr {round($core_margin * $micron)}]
foreach {inner outer} {xMin xMin yMin yMin} {
    if {[$core $inner] - [$die $outer] != $margin} { fault "the core's $inner is not $core_margin um inside the die" }
}
foreach {inner outer} {xMax xMax yMax yMax} {
    if {[$die $outer] - [$core $inner] != $margin} { fault "the core's $inner is not $core_margin um inside the die" }
}
# The bar was 54% up to release 1.10 and is 55% from the carry-over of QUANTUM writes on.
if {$utilisation != 0.55} { fault "the floorplan starts at $utilisation, not 0.55" }
set area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
}
set placed [expr {$area / ([$core dx] * double([$core dy]))}]
if {$placed < 0.52 || $placed > 0.66} { fault [format "placed utilisation %.1f%% lies outside 52%% to 66%%" [expr {100 * $placed}]] }

# MACROS
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}
foreach {master order places} $macro_rules {
    set insts [macros_of $master]
    if {$order eq "x"} {
        set keyed [lmap inst $insts { list [[$inst getBBox] xMin] $inst }]
        set insts [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
    }
    set count [expr {[llength $places] / 2}]
    if {[llength $insts] != $count} { fault "[llength $insts] $master, not $count" }
    foreach inst $insts {orient edge} $places {
        if {$inst eq ""} continue
        if {![string match $orient [$inst getOrient]]} { fault "[$inst getName] is [$inst getOrient], not $orient" }
        if {$edge eq "-"} continue
        if {abs([[$inst getBBox] $edge] - [$core $edge]) > $flush * $micron} {
            fault "[$inst getName] is not flush with the core's $edge"
        }
    }
}

# FIFO STACKS
# In the tall outline the FIFO macros stand in two stacks of three under the north edge, each stack's top macro flush
# with it and the three abutting.
if {$fifo_top ne ""} {
    set stacks {}
    foreach fifo [macros_of fakeregfile_32x46] {
        dict lappend stacks [[$fifo getBBox] xMin] $fifo
    }
    if {[dict size $stacks] != 2} { fault "the FIFO macros stand in [dict size $stacks] columns, not 2" }
    dict for {x stack} $stacks {
        set boxes [lsort -integer -decreasing -index 1 [lmap fifo $stack { list [[$fifo getBBox] yMin] [[$fifo getBBox] yMax] }]]
        if {abs([lindex $boxes 0 1] - [$core $fifo_top]) > $flush * $micron} {
            fault [format "the FIFO stack at x %.2f um is not flush with the core's %s" [um $x] $fifo_top]
        }
        foreach upper [lrange $boxes 0 end-1] lower [lrange $boxes 1 end] {
            if {[lindex $upper 0] != [lindex $lower 1]} {
                fault [format "the FIFO stack at x %.2f um has a gap at y %.2f um" [um $x] [um [lindex $lower 1]]]
            }
        }
    }
}

# LINK MACROS
# Each link macro's pin edge faces the core's vertical centre line. R0 keeps the pins on the west edge, so a macro in
# the west half stands in MY and one in the east half in R0.
foreach link [expr {[llength $link_orients] ? [macros_of fakeregfile_128x64] : {}}] {
    set box [$link getBBox]
    set half [expr {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax] ? 0 : 1}]
    set wanted [lindex $link_orients $half]
    if {[$link getOrient] ne $wanted} {
        fault "[$link getName] in the [lindex {west east} $half] half is [$link getOrient], not $wanted"
    }
}

# FREE MAPS
# Each free map's cells centre beside the bank control and the queue state that read its prefetch bits.
set bank_south [tcl::mathfunc::min {*}[lmap bank [macros_of fakeram7_256x256] { [$bank getBBox] yMin }]]
set link_east [tcl::mathfunc::max {*}[lmap link [macros_of fakeregfile_128x64] { [$link getBBox] xMax }]]
set west_column [$core xMin]
set east_column [$core xMax]
foreach bank [macros_of fakeram7_256x256] {
    set box [$bank getBBox]
    if {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax]} {
        set west_column [expr {max($west_column, [$box xMax])}]
    } else {
        set east_column [expr {min($east_column, [$box xMin])}]
    }
}
set gap_south [tcl::mathfunc::max {*}[lmap bank [macros_of fakeram7_256x256] {
    expr {2 * [[$bank getBBox] yMax] < [$core yMin] + [$core yMax] ? [[$bank getBBox] yMax] : [continue]}
}] [$core yMin]]
set gap_north [tcl::mathfunc::min {*}[lmap bank [macros_of fakeram7_256x256] {
    expr {2 * [[$bank getBBox] yMin] > [$core yMin] + [$core yMax] ? [[$bank getBBox] yMin] : [continue]}
}] [$core yMax]]
set map_sums {}
foreach inst [$block getInsts] {
    if {![regexp {^u_free_map(\d)\.} [$inst getName] -> map]} continue
    lassign [$inst getLocation] x y
    dict set map_sums $map [lmap total [expr {[dict exists $map_sums $map] ? [dict get $map_sums $map] : {0 0 0}}] \
        step [list $x $y 1] { expr {$total + $step} }]
}
if {[dict size $map_sums] != 4} { fault "[dict size $map_sums] free maps, not 4" }
dict for {map sums} $map_sums {
    lassign $sums x y count
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    if {![expr $free_map_rule]} {
        fault [format "u_free_map%s centres at (%.1f, %.1f) um, not %s" $map [um $x] [um $y] $free_map_place]
    }
}

# KEEP-OUTS
# No row reaches into a macro's halo, and once cells are legal on their rows, no cell stands there either.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set halo [expr {round($macro_halo * $micron) - 1}]
proc in_halo {box} {
    foreach macro $::macros {
        set keep [$macro getBBox]
        if {[lindex $box 2] > [$keep xMin] - $::halo && [lindex $box 0] < [$keep xMax] + $::halo &&
            [lindex $box 3] > [$keep yMin] - $::halo && [lindex $box 1] < [$keep yMax] + $::halo} {
            return [$macro getName]
        }
    }
    return ""
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach row [$block getRows] {
    set box [$row getBBox]
    set macro [in_halo [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    if {$macro ne ""} { fault "row [$row getName] reaches into the halo of $macro" }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ([lindex [$inst getLocation] 1] - [$core yMin]) % $row_height} { set legal 0 }
}
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set macro [in_halo [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    if {$macro ne ""} { fault "[$inst getName] stands in the halo of $macro" }
}

# PIN SIDES
# North and south pins stand on vertical layers, west and east pins on horizontal ones.
set edge_layers {left {M4 M6} right {M4 M6} top {M3 M5 M7} bottom {M3 M5 M7}}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set side [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" :
        [$box yMax] >= [$die yMax] ? "top" : "bottom"}]
    set layer [[$box getTechLayer] getName]
    foreach {pattern wanted} $sides {
        if {[string match $pattern $name]} {
            if {$side ne $wanted} {
                fault "$name is on the $side edge, not $wanted"
            } elseif {$layer ni [dict get $edge_layers $side]} {
                fault "$name is on $layer, not [join [dict get $edge_layers $side] { or }]"
            }
            break
        }
    }
}
set clocks [lassign $clock_entry clock_edge clock_reach]
set axis [expr {$clock_edge in {top bottom} ? "x" : "y"}]
foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL"} { fault "no port $clock"; continue }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set offset [um [expr {abs([$box ${axis}Min] + [$box ${axis}Max] - [$die ${axis}Min] - [$die ${axis}Max]) / 2.0}]]
    if {$offset > $clock_reach} {
        fault [format "%s enters %.1f um from the middle of the %s edge, over %.1f" $clock $offset $clock_edge \
            $clock_reach]
    }
}

# CHAINS
# Each chain runs from scan_in to scan_out through SI pins and stays in one clock domain.
proc clock_ports {net} {
    if {[dict exists $::clock_ports_of [$net getName]]} { return [dict get $::clock_ports_of [$net getName]] }
    set start [$net getName]
    set found {}
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] ni {ENA SE}} { lappend nets [$input getNet] }
            }
        }
    }
    set ports [lsearch -all -inline -not -regexp $found {^scan_}]
    dict set ::clock_ports_of $start $ports
    return $ports
}
set clock_ports_of {}
proc next_flop {net} {
    foreach load [loads_of $net] {
        lassign $load kind object
        if {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} { return [$object getInst] }
    }
    return NULL
}
# Register or port behind a data pin, through buffers and inverters.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return {} }
        if {[[$driver getMaster] isSequential]} { return [list register $driver] }
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} { return {} }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}
# A first synchroniser stage reads a register of another clock or a reset port. A flop behind a register gate loads
# only under its gate's enable, as the enable mux in front of it did before, so it is a capture and no synchroniser.
proc first_stage {flop} {
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match {*u_reg_gate_*.u_icg} [[$iterm getInst] getName]]} {
            return 0
        }
    }
    lassign [source_of [[$flop findITerm D] getNet]] kind source
    if {$kind eq "port"} { return [string match *rst_n $source] }
    if {$kind ne "register"} { return 0 }
    expr {[clock_ports [[$source findITerm CLK] getNet]] ne [clock_ports [[$flop findITerm CLK] getNet]]}
}
set chained 0
set chains 0
set chain_of {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    incr chains
    regexp {\[(\d+)\]} [$bterm getName] -> index
    set flop [next_flop [$bterm getNet]]
    set domains {}
    set last NULL
    while {$flop ne "NULL"} {
        incr chained
        dict set chain_of [$flop getName] $index
        dict set domains [clock_ports [[$flop findITerm CLK] getNet]] 1
        set next [next_flop [[$flop findITerm QN] getNet]]
        if {[first_stage $flop]} {
            if {$next eq "NULL"} {
                fault "the chain of [$bterm getName] ends on the first synchroniser stage [$flop getName]"
            } elseif {[source_of [[$next findITerm D] getNet]] ne [list register $flop]} {
                fault "[$flop getName] is followed in its chain by [$next getName], not its second stage"
            }
        }
        set last $flop
        set flop $next
    }
    if {$last eq "NULL"} { fault "[$bterm getName] starts no chain"; continue }
    set ends [lmap load [loads_of [[$last findITerm QN] getNet]] {
        lassign $load kind object
        expr {$kind eq "port" && [string match scan_out* [$object getName]] ? $object : [continue]}
    }]
    if {![llength $ends]} { fault "the chain of [$bterm getName] ends at no scan_out" }
    if {[dict size $domains] != 1} { fault "the chain of [$bterm getName] spans [dict keys $domains]" }
    if {[dict keys $domains] ne [lindex $scan_chain_domains $index]} {
        fault "the chain of [$bterm getName] runs on [dict keys $domains], not [lindex $scan_chain_domains $index]"
    }
}
set flops [llength [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? 1 : [continue]} }]]
if {$chains != [llength $scan_chain_domains]} { fault "$chains chains, not [llength $scan_chain_domains]" }
if {$chained != $flops} { fault "$chained of $flops scan flops are in chains" }

# SPARE CELLS
# Clusters by the grid row and column in their names, each holding spare_cluster's cells.
set contents {}
foreach {kind master count} $spare_cluster { dict set contents $kind [list $master $count] }
set clusters {}
set spares 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    incr spares
    if {![regexp {^(spare_r\d\d_c\d\d)_([a-z0-9]+)_(0|[1-9]\d*)$} $name -> cluster kind k] || ![dict exists $contents $kind] ||
        $k >= [lindex [dict get $contents $kind] 1]} {
        fault "$name is no cell of a spare cluster"
        continue
    }
    set master [lindex [dict get $contents $kind] 0]
    if {[[$inst getMaster] getName] ne $master} { fault "$name is [[$inst getMaster] getName], not $master" }
    dict set clusters $cluster ${kind}_$k $inst
}
if {![dict size $clusters]} { fault "no spare clusters" }
dict for {cluster cells} $clusters {
    dict for {kind wanted} $contents {
        for {set k 0} {$k < [lindex $wanted 1]} {incr k} {
            if {![dict exists $cells ${kind}_$k]} { fault "${cluster}_${kind}_$k is missing" }
        }
    }
}

# SPARE INPUTS
# An unused spare keeps its logic inputs, and a flop its D, on the cluster's own tie nets. A spare that a metal-only
# change has taken into use may leave its ties, but every input must then be on a driven net and its output must
# reach a load. A flop in either state shifts on scan_en like every other scan flop, and its chain runs on the flop's
# own functional clock.
proc driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return 1 }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} { return 1 }
    }
    return 0
}
set usage {}
foreach {kind master count} $spare_cluster {
    if {$kind ni {tiehi tielo}} { dict set usage $kind {used 0 unused 0} }
}
foreach domain $scan_domains { dict set usage "flop on $domain" {used 0 unused 0} }
set in_use {}
dict for {cluster cells} $clusters {
    foreach {level kind pin} {hi tiehi_0 H lo tielo_0 L} {
        set net [$block findNet ${cluster}_$level]
        if {$net eq "NULL"} {
            fault "no net ${cluster}_$level"
            continue
        }
        set drivers [lmap iterm [$net getITerms] {
            expr {[$iterm isOutputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
        }]
        if {$drivers ne [list ${cluster}_$kind/$pin]} {
            fault "${cluster}_$level is driven by {$drivers}, not ${cluster}_$kind/$pin"
        }
    }
    dict for {cell inst} $cells {
        set kind [regsub {_\d+$} $cell {}]
        if {$kind in {tiehi tielo}} continue
        set state [expr {[used $inst $cluster] ? "used" : "unused"}]
        if {$state eq "used"} { lappend in_use [$inst getName] }
        set tie ${cluster}_[expr {$kind in $spare_tied_high ? "hi" : "lo"}]
        set domain "no clock"
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$state eq "unused"} continue
                if {$net eq "NULL"} {
                    fault "[$inst getName]/$pin is on no net in a used spare"
                } elseif {![llength [loads_of $net]]} {
                    fault "[$inst getName]/$pin drives [$net getName], which reaches no load"
                }
                continue
            }
            if {![$iterm isInputSignal]} continue
            if {$net eq "NULL"} {
                fault "[$inst getName]/$pin is on no net[expr {$state eq "used" ? " in a used spare" : ""}]"
            } elseif {$state eq "used" && ![driven $net]} {
                fault "[$inst getName]/$pin is on [$net getName], which nothing drives"
            } elseif {$kind ne "flop" || $pin eq "D"} {
                if {$state eq "unused" && [$net getName] ne $tie} {
                    fault "[$inst getName]/$pin is on [$net getName], not $tie"
                }
            } elseif {$pin eq "SE"} {
                if {[source_of $net] ne {port scan_en}} { fault "[$inst getName]/SE is not on scan_en" }
            } elseif {$pin eq "CLK"} {
                set domain [clock_ports $net]
                if {$domain ni $scan_domains} {
                    fault "[$inst getName]/CLK is on [$net getName], which no functional clock drives"
                } elseif {![dict exists $chain_of [$inst getName]]} {
                    fault "[$inst getName] is in no chain"
                } else {
                    set index [dict get $chain_of [$inst getName]]
                    if {[lindex $scan_chain_domains $index] ne $domain} {
                        fault "[$inst getName] on $domain is in chain $index of [lindex $scan_chain_domains $index]"
                    }
                }
            }
        }
        dict update usage $kind counts { dict incr counts $state }
        if {$kind eq "flop"} {
            if {![dict exists $usage "flop on $domain"]} { dict set usage "flop on $domain" {used 0 unused 0} }
            dict update usage "flop on $domain" counts { dict incr counts $state }
        }
    }
}
puts [format "%-18s %6s %6s" spares used unused]
dict for {group counts} $usage {
    puts [format "%-18s %6d %6d" $group [dict get $counts used] [dict get $counts unused]]
}
puts "spares in use: [expr {[llength $in_use] ? [join $in_use {, }] : {none}}]"

# SPARE REACH
# Along a horizontal line the Manhattan distance to the nearest cluster centre is the lower envelope of V shapes of
# slope one, so its peak between two neighbouring centres is found exactly. Each row is taken on its two edges and
# its middle, which leaves at most 0.07 um unseen.
set centres {}
dict for {cluster cells} $clusters {
    set x 0.0
    set y 0.0
    dict for {cell inst} $cells {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    lappend centres [list [expr {$x / [dict size $cells]}] [expr {$y / [dict size $cells]}]]
}
set centres [lsort -real -index 0 $centres]
set lines {}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach y [list [$box yMin] [expr {([$box yMin] + [$box yMax]) / 2.0}] [$box yMax]] {
        dict set lines [expr {double($y)}] "[$box xMin] [$box xMax]" 1
    }
}
proc farthest_on {y segments} {
    set xs {}
    set left {}
    set best inf
    foreach centre $::centres {
        lassign $centre cx cy
        lappend xs $cx
        set best [expr {min($best, abs($y - $cy) - $cx)}]
        lappend left $best
    }
    set right {}
    set best inf
    foreach centre [lreverse $::centres] {
        lassign $centre cx cy
        set best [expr {min($best, abs($y - $cy) + $cx)}]
        lappend right $best
    }
    set right [lreverse $right]
    set bounds [concat -inf $xs inf]
    set rises [concat inf $left]
    set falls [concat $right inf]
    set worst {-1 0}
    foreach segment $segments {
        lassign $segment x0 x1
        set first [expr {[lsearch -sorted -real -bisect $xs $x0] + 1}]
        set last [expr {[lsearch -sorted -real -bisect $xs $x1] + 1}]
        for {set i $first} {$i <= $last} {incr i} {
            set from [expr {max([lindex $bounds $i], $x0)}]
            set to [expr {min([lindex $bounds $i+1], $x1)}]
            set rise [lindex $rises $i]
            set fall [lindex $falls $i]
            set x [expr {$rise == inf ? $from : $fall == inf ? $to : min(max(($fall - $rise) / 2.0, $from), $to)}]
            set distance [expr {min($x + $rise, $fall - $x)}]
            if {$distance > [lindex $worst 0]} { set worst [list $distance $x] }
        }
    }
    return $worst
}
set reach -1
if {[llength $centres]} {
    dict for {y segments} $lines {
        lassign [farthest_on $y [dict keys $segments]] distance x
        if {$distance > $reach} { lassign [list $distance $x $y] reach reach_x reach_y }
    }
    set reach [um $reach]
    if {$reach > $spare_reach} {
        fault [format "the row point (%.1f, %.1f) um is %.1f um from the nearest spare cluster, over %.1f" \
            [um $reach_x] [um $reach_y] $reach $spare_reach]
    }
}
set spare_figures [format "%d spare clusters of %d cells, %d used, reach %s" [dict size $clusters] $spares \
    [llength $in_use] [expr {$reach < 0 ? "unmeasured" : [format "%.1f um" $reach]}]]

# ROUTING LAYERS
# Signals end at M7, under the supply grid on M8 and M9.
if {[lindex [split $signal_layers -] end] ne "M7" || [lindex [split $clock_layers -] end] ne "M7"} {
    fault "signals or clocks may route above M7"
}
foreach layer {M8 M9} {
    set straps 0
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} { incr straps }
            }
        }
    }
    if {!$straps} { fault "no supply straps on $layer" }
}

# VERDICT
if {[llength $faults]} {
    puts "floorplan check of the $outline outline: [llength $faults] faults, $spare_figures"
    puts [join [lrange $faults 0 40] \n]
    exit 1
}
puts [format "floorplan check of the %s outline: clean, %.1f%% placed, %d flops in %d chains, %s" $outline \
    [expr {100 * $placed}] $flops $chains $spare_figures]
