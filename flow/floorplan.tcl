source flow/kit.tcl
source flow/settings/floorplan.tcl
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

read_verilog $::env(FLOW_NETLIST)
link_design cirebon_ibuf
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# AREA
# Synthesized cells, each flop already at its scan twin's size.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    foreach {plain scan} $scan_flop_masters {
        if {[string match ${plain}_* $name]} {
            set twin [$db findMaster [string map [list $plain $scan] $name]]
            set cell_area [expr {$cell_area + double([$twin getWidth]) * [$twin getHeight] / $micron / $micron - $area}]
        }
    }
}

# OUTLINE
# The core keeps release 1.0's size, to which the chip top is built, and the tall outline turns it. The cells must
# still fit it at the utilisation that it was sized for.
set core_area [expr {$core_long * $core_short}]
if {($cell_area + $macro_area) / $core_area > $utilisation} {
    error [format "floorplan: cells and macros fill %.1f%% of the core, over %.0f%%" \
        [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $utilisation}]]
}
if {$outline eq "wide"} {
    set core_width $core_long
    set core_height $core_short
} else {
    set core_width $core_short
    set core_height $core_long
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: %s, cells %.0f um2 with scan, macros %.0f um2, core %.2f x %.2f um (%.1f%%), die %.2f x %.2f um" \
    $outline $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    $die_width $die_height]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

source flow/macros.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pins.tcl
source flow/pdn.tcl
source flow/scan_swap.tcl

write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
