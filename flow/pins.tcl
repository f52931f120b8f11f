set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($micron)}]
set die_height [expr {[$die yMax] / double($micron)}]
set bank_west [expr {[[[lindex $banks 0] getBBox] xMin] / double($micron)}]
set bank_south [expr {[[[lindex $banks 0] getBBox] yMin] / double($micron)}]
set fifo_south [expr {[[[lindex $fifos 0] getBBox] yMin] / double($micron)}]

proc ports_matching {block patterns} {
    set found {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    return $found
}

# WEST
# rx beside the FIFO column and pause_req above it, both towards the mac_clk registers.
set_io_pin_constraint -region left:[expr {$fifo_south - 4}]-[expr {$fifo_top + 2}] \
    -pin_names [ports_matching $block {rx_*}]
set_io_pin_constraint -region left:[expr {$fifo_top + 4}]-[expr {$die_height - $pin_corner_keepout}] \
    -pin_names [ports_matching $block {pause_req*}]

# EAST
# Below B3, which is flush with the east edge.
set_io_pin_constraint -region right:$pin_corner_keepout-[expr {$bank_south - 2}] \
    -pin_names [ports_matching $block {tx_*}]

# NORTH
# The AHB pins sit over the north-west corner, west of the banks.
set_io_pin_constraint -region top:$pin_corner_keepout-[expr {$bank_west - 2}] \
    -pin_names [ports_matching $block {ahb_*}]

# SOUTH
# core_clk enters at the middle, where its root buffer and the trunk start.
set middle [expr {$die_width / 2}]
set_io_pin_constraint -region bottom:[expr {$middle - 1}]-[expr {$middle + 1}] -pin_names core_clk
set_io_pin_constraint -region bottom:[expr {$middle - 30}]-[expr {$middle - 4}] \
    -pin_names {mac_clk hclk scan_clk core_rst_n mac_rst_n hrst_n scan_mode scan_en}
set_io_pin_constraint -region bottom:$pin_corner_keepout-[expr {$middle - 34}] \
    -pin_names [ports_matching $block {scan_in*}]
set_io_pin_constraint -region bottom:[expr {$middle + 4}]-[expr {$die_width - $pin_corner_keepout}] \
    -pin_names [ports_matching $block {scan_out*}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $pin_corner_keepout
