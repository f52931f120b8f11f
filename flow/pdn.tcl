# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 and M8 both run east-west, so M8 sits in the gaps between the M6 straps and drops to M5 where they cross.
# M7 then holds only those via stacks. Their cuts are spread to 80 nm, since pdngen's default array breaks the V6
# spacing rule.
set half_pitch [expr {$strap_pitch / 2}]
set m6_spacing [expr {$half_pitch - $strap_width_m6}]
set top_offset [expr {$strap_offset + $strap_width_m6 + ($m6_spacing - $top_width) / 2}]
set top_spacing [expr {$strap_pitch - $top_width}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width $strap_width_m6 -spacing $m6_spacing -pitch $strap_pitch \
    -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch [expr {2 * $strap_pitch}] \
    -offset $top_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch [expr {2 * $strap_pitch}] \
    -offset $top_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Six rows of cuts at most, so that the M6 and M7 pads of the stack stay within their maximum width.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The core straps run on over the SRAMs, and each SRAM's M4 supply stripes take vias up to the M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
