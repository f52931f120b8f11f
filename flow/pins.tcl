# PINS
# The chip top is routed to release 1.0's pins, so every signal pin stands where that release's LEF abstract has it:
# the same layer and the same rectangle on the same side. The pin table holds them, one row a rectangle; it is
# generated from that abstract (make pin-table) and names its source. Its supply rows belong to the power grid,
# which draws them, and are compared only in the hand-off's pin check.

# PIN RULE
# Without a table, each edge takes its interfaces in a fixed order, bits ascending from west to east or from south to
# north, so that rx_data follows the FIFO macros' word order. The pins of an edge are spread evenly about its middle at
# most max_pin_pitch apart, and the east edge's order puts the clock pins at its middle. A pin's centre stands on a
# track of its layer, and its rectangle is as wide as the layer's minimum width and reaches 84 nm into the die.
proc bit_order {block patterns} {
    set found {}
    foreach pattern $patterns {
        set names {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
        lappend found {*}[lsort -dictionary $names]
    }
    return $found
}

proc track_near {block layer_name axis value} {
    set layer [[[$block getDataBase] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set micron [$block getDbUnitsPerMicron]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set target [expr {round($value * $micron)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} { set best $track }
    }
    return $best
}

proc place_by_rule {block side names layer_name max_pitch} {
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set layer [[[$block getDataBase] getTech] findLayer $layer_name]
    set width [$layer getWidth]
    set depth [expr {round(0.084 * $micron)}]
    set vertical [expr {$side in {north south}}]
    set low [expr {$vertical ? [$die xMin] : [$die yMin]}]
    set high [expr {$vertical ? [$die xMax] : [$die yMax]}]
    set margin [expr {round(10.0 * $micron)}]
    set pitch [expr {min(double($high - $low - 2 * $margin) / [llength $names], $max_pitch * $micron)}]
    set start [expr {($low + $high) / 2.0 - $pitch * [llength $names] / 2.0}]
    set index 0
    foreach name $names {
        set along [expr {$start + ($index + 0.5) * $pitch}]
        set centre [track_near $block $layer_name [expr {$vertical ? "x" : "y"}] [expr {$along / $micron}]]
        set half [expr {$width / 2}]
        switch $side {
            north { set box [list [expr {$centre - $half}] [expr {[$die yMax] - $depth}] [expr {$centre + $half}] [$die yMax]] }
            south { set box [list [expr {$centre - $half}] [$die yMin] [expr {$centre + $half}] [expr {[$die yMin] + $depth}]] }
            west { set box [list [$die xMin] [expr {$centre - $half}] [expr {[$die xMin] + $depth}] [expr {$centre + $half}]] }
            east { set box [list [expr {[$die xMax] - $depth}] [expr {$centre - $half}] [$die xMax] [expr {$centre + $half}]] }
        }
        lassign $box x_low y_low x_high y_high
        place_pin -pin_name $name -layer $layer_name \
            -location [list [expr {($x_low + $x_high) / 2.0 / $micron}] [expr {($y_low + $y_high) / 2.0 / $micron}]] \
            -pin_size [list [expr {($x_high - $x_low) / double($micron)}] [expr {($y_high - $y_low) / double($micron)}]]
        dict set ::wanted $name [list $layer_name {*}$box]
        incr index
    }
}

set wanted [dict create]
if {$pin_table ne ""} {
    set table_file [open $pin_table]
    set wanted [dict create]
    while {[gets $table_file line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[llength $line] != 9} {
            error "pins: cannot read the line '$line' of $pin_table"
        }
        lassign $line name direction use layer side x_low y_low x_high y_high
        if {$use in {POWER GROUND}} {
            continue
        }
        if {[dict exists $wanted $name]} {
            error "pins: $name has more than one rectangle in $pin_table"
        }
        if {[$block findBTerm $name] eq "NULL"} {
            error "pins: $name of $pin_table is not a port of the design"
        }
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x_low + $x_high) / 2.0}] [expr {($y_low + $y_high) / 2.0}]] \
            -pin_size [list [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
        dict set wanted $name [list $layer {*}[lmap value [list $x_low $y_low $x_high $y_high] {
            expr {round($value * $micron)}
        }]]
    }
    close $table_file
} else {
    set clocks {core_clk mac_clk hclk scan_clk}
    set interfaces [dict create \
        rx {rx_data* rx_bytes* rx_sop rx_eop rx_port* rx_prio* rx_ect rx_valid} \
        pause {pause_req*} \
        tx {tx_data* tx_bytes* tx_sop tx_eop tx_port* tx_prio* tx_valid tx_ce tx_credit} \
        ahb {ahb_*}]
    set edges [dict create]
    foreach interface {rx pause tx ahb} {
        dict lappend edges [dict get $pin_sides $interface] {*}[bit_order $block [dict get $interfaces $interface]]
    }
    set first_half [bit_order $block {scan_in* scan_en scan_mode core_rst_n}]
    set second_half [bit_order $block {mac_rst_n hrst_n scan_out*}]
    dict lappend edges [dict get $pin_sides clock] {*}$first_half {*}$clocks {*}$second_half
    dict for {side names} $edges {
        set layer [dict get $pin_layers [expr {$side in {north south} ? "vertical" : "horizontal"}]]
        place_by_rule $block $side $names $layer $max_pin_pitch
    }
}

# Every signal port must now stand exactly on its row, and no port may be left out of the table.
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $wanted $name]} {
        lappend misplaced "$name has no place in [expr {$pin_table ne "" ? $pin_table : "the pin rule"}]"
        continue
    }
    set bpins [$bterm getBPins]
    set boxes [concat {*}[lmap bpin $bpins { $bpin getBoxes }]]
    if {[llength $boxes] != 1} {
        lappend misplaced "$name has [llength $boxes] shapes"
        continue
    }
    set box [lindex $boxes 0]
    set got [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$got ne [dict get $wanted $name]} {
        lappend misplaced "$name stands at {$got}, the table has {[dict get $wanted $name]}"
    }
}
if {[llength $misplaced]} {
    error "pins: [llength $misplaced] ports differ from their places:\n[join [lrange $misplaced 0 19] \n]"
}
puts "pins: [dict size $wanted] signal pins placed from [expr {$pin_table ne "" ? $pin_table : "the pin rule"}]"
