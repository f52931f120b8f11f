# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 and M8 both run east-west, so both nets' M8 straps sit in every gap between the M6 straps, clear of them, and
# drop to M5 where they cross. M7 then holds only those via stacks.
set half_pitch [expr {$strap_pitch / 2}]
set m6_spacing [expr {$half_pitch - $strap_width_m6}]
set m8_offset [expr {$strap_offset + ($strap_width_m6 + $top_width_m8) / 2 + $top_clearance_m8}]
set m9_spacing [expr {$top_pitch_m9 / 2 - $top_width_m9}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -spacing 0.072 -pitch $strap_pitch_m5 -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width $strap_width_m6 -spacing $m6_spacing -pitch $strap_pitch \
    -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $top_width_m8 -spacing $top_spacing_m8 -pitch $half_pitch \
    -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_width_m9 -spacing $m9_spacing -pitch $top_pitch_m9 \
    -offset $top_offset_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Six rows of cuts at most, so that the M6 and M7 pads of the stack stay within their maximum width. The 84 nm
# pitch keeps every pad height, clipped stacks at a macro halo included, off a multiple of the 64 nm M6 width.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.084 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# A FIFO or link macro draws over 6 mW through narrow M4 stripes, so these macros get dense M5 straps of their own,
# each tied up to M6 and M8. The link macros' straps start farther in, to keep clear of the pins on either edge.
foreach {name cells offset} [list fifo_macros fakeregfile_32x46 $macro_strap_offset \
                                 link_macros fakeregfile_128x64 $link_strap_offset] {
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo $macro_halo
    add_pdn_stripe -grid $name -layer M5 -width $macro_strap_width -spacing $macro_strap_spacing \
        -pitch $macro_strap_pitch -offset $offset
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M6}
    add_pdn_connect -grid $name -layers {M5 M8} -cut_pitch 0.084 -max_rows 6
}

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.084 -max_rows 6

pdngen
