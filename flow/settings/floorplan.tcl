# OUTLINE
# The wide outline is the block of record, 1.4 times wider than tall. The tall outline is the same core turned, for
# slots on the chip's north edge: each routing layer keeps its direction, so it is a layout of its own.
# The core was sized in release 1.0 at 54% utilisation, standard cells with their scan twins and macros together,
# with its short side a whole number of 2.16 um steps (rows, M4 tracks and bank pins line up) and the long side 1.4
# times that in 0.432 um tracks. Later releases keep it. The carry-over of QUANTUM writes that ends within the
# interface's answer bound fills it to about 54.5%, so the bar stands at 55%.
set outline $::env(FLOW_OUTLINE)
if {$outline ni {wide tall}} {
    error "outline '$outline' is neither wide nor tall"
}
set core_long 226.8
set core_short 162.0
set utilisation 0.55
set core_margin 2.16
set site asap7sc7p5t

# PIN SIDES
# Interfaces by edge. North and south pins are on a vertical layer, west and east pins on a horizontal one.
set pin_sides [dict get {
    wide {rx west pause west tx east ahb north clock south}
    tall {rx north pause north tx south ahb west clock east}
} $outline]

# MACROS
set bank_channel 20.0
set bank_gap 0.1
set macro_halo 2.0
set mouth_depth 6.0
set link_gap 16.0
set fifo_column_base 0.15
# The tall outline's bank columns hold their banks at the corners or stacked from the south edge.
set bank_stack corners

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
# The wide outline keeps release 1.0's pins, which the chip top is routed to. The tall outline's pins were placed by the
# pin rule of flow/pins.tcl for its first layout and are frozen in a table from that layout's signed-off abstract.
set pin_table [dict get {wide flow/pins_release_1_0.txt tall flow/pins_tall.txt} $outline]
# The tall outline's west and east edges face macros along most of their length, which block M4, so its pins there
# take M6.
set pin_layers [dict get {wide {horizontal M4 vertical M5} tall {horizontal M6 vertical M5}} $outline]
set max_pin_pitch 2.0

# POWER GRID
set rail_width 0.018
set strap_width_m5 0.12
set strap_pitch_m5 5.4
set strap_width_m6 0.288
set strap_pitch 10.8
set strap_offset 1.08
set top_width_m8 1.6
set top_spacing_m8 1.1
set top_clearance_m8 0.4
set top_width_m9 2.0
set top_pitch_m9 6.0
set top_offset_m9 1.08
# The worst drop sits at the FIFO macros' pins, where each M5 strap reaches the thin M4 pin stripes through one row
# of cuts. Wider straps at the same pitch give each crossing more cuts.
set macro_strap_width 0.6
set macro_strap_spacing 0.264
set macro_strap_pitch 1.728
set macro_strap_offset 0.3
set link_strap_offset 0.6

# BUMPS
# A checkerboard whose first bump stands 10.8 um from the rx edge and 13.5 um from the clock edge, with every bump whose
# pad lies on the die.
set bump_size 16.0
set bump_pitch 27.0
set bump_origin {10.8 13.5}

# SCAN
set scan_flop_masters {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
