# OUTLINE
# Utilisation counts standard cells, the scan flops that replace them and the macros over the core.
set utilisation 0.54
set aspect_ratio 1.4
set core_margin 2.16
set site asap7sc7p5t

# MACROS
set bank_channel 20.0
set bank_gap 0.1
set macro_halo 2.0
set mouth_depth 6.0
set link_gap 16.0
set fifo_column_base 0.15

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
# Release 1.0's pins, which the chip top is routed to.
set pin_table flow/pins_release_1_0.txt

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
set bump_size 16.0
set bump_pitch 27.0
set bump_origin {10.8 13.5}
set bump_columns 8
set bump_rows 6

# SCAN
set scan_flop_masters {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
