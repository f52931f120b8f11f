set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($micron)}]
set core_y0 [expr {[$core yMin] / double($micron)}]
set core_x1 [expr {[$core xMax] / double($micron)}]
set core_y1 [expr {[$core yMax] / double($micron)}]

proc macros_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc size_of {inst} {
    set master [$inst getMaster]
    set micron [[$inst getBlock] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]
}

proc snap {value step} {
    expr {$step * floor($value / $step + 1e-6)}
}

# A register file's pins are 24 nm squares on its pin edge. An M5 track across them leaves the router no legal via,
# so each pin edge is set clear of the tracks, at 30 nm past a multiple of the 48 nm pitch.
proc clear_of_tracks {edge} {
    expr {0.030 + 0.048 * round(($edge - 0.030) / 0.048)}
}
set pin_depth 0.024

if {$outline eq "wide"} {
    # CELL BUFFER BANKS
    # B0 and B1 face each other across a channel, and so do B2 and B3; B3 is flush with the east edge. The pairs stand a
    # tenth of a micron apart or more, since their obstructions closer than that break the router's spacing rule.
    # The pins are on the macro's west edge in R0, so MY turns them east.
    set banks [macros_of $block fakeram7_256x256]
    lassign [size_of [lindex $banks 0]] bank_width bank_height
    set bank_y [expr {$core_y1 - $bank_height}]
    set x [snap [expr {$core_x1 - $bank_width}] 0.054]
    set bank_places {}
    foreach orient {R0 MY R0 MY} {
        set bank_places [linsert $bank_places 0 [list $x $orient]]
        if {$orient eq "R0"} {
            set x [snap [expr {$x - $bank_channel - $bank_width}] 0.054]
        } else {
            set x [snap [expr {$x - $bank_width - $bank_gap}] 0.054]
        }
    }
    foreach inst $banks place $bank_places {
        lassign $place x orient
        place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orient
    }

    # INGRESS FIFO
    # One column flush with the west edge, pins east, stacked without gaps.
    set fifos [macros_of $block fakeregfile_32x46]
    lassign [size_of [lindex $fifos 0]] fifo_width fifo_height
    set y [snap [expr {$core_y0 + $fifo_column_base * ($core_y1 - $core_y0)}] 0.048]
    foreach inst $fifos {
        place_macro -macro_name [$inst getName] -location [list $core_x0 $y] -orientation MY
        set y [expr {$y + $fifo_height}]
    }
    set fifo_top $y

    # LINK MEMORY
    # Flush with the south edge either side of the middle, pins west towards the enqueue and east towards the dequeue.
    # The gap between them is where core_clk enters and its root buffer and clock mux stand. The pin edges are set clear
    # of the M5 tracks.
    set links [macros_of $block fakeregfile_128x64]
    lassign [size_of [lindex $links 0]] link_width link_height
    set middle_x [expr {($core_x0 + $core_x1) / 2}]
    set x [clear_of_tracks [expr {$middle_x - $link_gap / 2 - $link_width}]]
    place_macro -macro_name [[lindex $links 0] getName] -location [list $x $core_y0] -orientation R0
    set pin_edge [clear_of_tracks [expr {$middle_x + $link_gap / 2 + $link_width - $pin_depth}]]
    set x [expr {$pin_edge + $pin_depth - $link_width}]
    place_macro -macro_name [[lindex $links 1] getName] -location [list $x $core_y0] -orientation MY

    # CHANNEL MOUTHS
    # A soft blockage over the south end of each bank channel keeps the placer from packing the opening, which the
    # router needs for the 1,044 bank pins of the pair.
    foreach pair {{0 1} {2 3}} {
        set west [[lindex $banks [lindex $pair 0]] getBBox]
        set east [[lindex $banks [lindex $pair 1]] getBBox]
        set mouth [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] \
            [expr {[$west yMin] + round($mouth_depth * $micron)}]]
        $mouth setSoft
    }
} else {
    # CELL BUFFER BANKS
    # Two columns of two, flush with the west and east edges, with every bank's pins facing the central column: the
    # west column in MY, the east column in R0. The columns hold their banks at the corners, with a gap in the
    # middle of each edge, or stacked from the south edge, as bank_stack says.
    set banks [macros_of $block fakeram7_256x256]
    lassign [size_of [lindex $banks 0]] bank_width bank_height
    set west_x $core_x0
    set east_x [snap [expr {$core_x1 - $bank_width}] 0.054]
    if {$bank_stack eq "corners"} {
        set levels [list [expr {$core_y1 - $bank_height}] $core_y0]
    } elseif {$bank_stack eq "south"} {
        set levels [list [expr {$core_y0 + 0.048 * ceil(($bank_height + $bank_gap) / 0.048)}] $core_y0]
    } else {
        error "macros: bank_stack '$bank_stack' is neither corners nor south"
    }
    set bank_places [list [list $west_x [lindex $levels 0] MY] [list $west_x [lindex $levels 1] MY] \
        [list $east_x [lindex $levels 0] R0] [list $east_x [lindex $levels 1] R0]]
    foreach inst $banks place $bank_places {
        lassign $place x y orient
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    }

    # INGRESS FIFO
    # Two stacks of three under the middle of the north edge, back to back, the west stack's pins facing west and the
    # east stack's east, as the wide outline's column faces its logic. The west stack holds the low words, so that
    # rx_data ascends from west to east along the edge.
    set fifos [macros_of $block fakeregfile_32x46]
    lassign [size_of [lindex $fifos 0]] fifo_width fifo_height
    set pin_edge [clear_of_tracks [expr {($core_x0 + $core_x1) / 2 - $fifo_width - $bank_gap / 2}]]
    set west_x $pin_edge
    set pin_edge [clear_of_tracks [expr {$west_x + 2 * $fifo_width + $bank_gap - $pin_depth + 0.024}]]
    set east_x [expr {$pin_edge + $pin_depth - $fifo_width}]
    foreach inst $fifos index {0 1 2 3 4 5} {
        set x [expr {$index < 3 ? $west_x : $east_x}]
        set y [expr {$core_y1 - ($index % 3 + 1) * $fifo_height}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$index < 3 ? "R0" : "MY"}]
    }

    # LINK MEMORY
    # One in each bank column, at its edge and centred in the span that the banks leave free, pins facing the central
    # column. Half a pitch inward keeps the macro inside the core once its pin edge is clear of the tracks.
    set links [macros_of $block fakeregfile_128x64]
    lassign [size_of [lindex $links 0]] link_width link_height
    if {$bank_stack eq "corners"} {
        set free_low [expr {$core_y0 + $bank_height}]
        set free_high [expr {$core_y1 - $bank_height}]
    } else {
        set free_low [expr {[lindex $levels 0] + $bank_height}]
        set free_high $core_y1
    }
    set y [expr {$core_y0 + 0.048 * round((($free_low + $free_high - $link_height) / 2 - $core_y0) / 0.048)}]
    set pin_edge [clear_of_tracks [expr {$core_x0 + $link_width - $pin_depth + 0.024}]]
    set x [expr {$pin_edge + $pin_depth - $link_width}]
    place_macro -macro_name [[lindex $links 0] getName] -location [list $x $y] -orientation MY
    set pin_edge [clear_of_tracks [expr {$core_x1 - $link_width - 0.024}]]
    place_macro -macro_name [[lindex $links 1] getName] -location [list $pin_edge $y] -orientation R0
}
