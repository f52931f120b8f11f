source flow/kit.tcl
source flow/settings/place.tcl
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

read_db $out/2_floorplan.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# FIRST PLACEMENT
# Timing driven, with the flops still unstitched: only their places are wanted for the chains.
global_placement -timing_driven -density $place_density -pad_left $place_pad -pad_right $place_pad

# SPARE CELLS
source flow/spares.tcl

# SCAN CHAINS
source flow/scan_stitch.tcl

# SECOND PLACEMENT
# The stitched chains pull flops a little; the incremental run keeps the rest where it was.
global_placement -incremental -timing_driven -density $place_density -pad_left $place_pad -pad_right $place_pad
# Repair must not resize the spare flops either, so they are dont_touch from here on, except while the tree is built.
foreach inst $spare_insts {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
}

write_db $out/3_1_global_place.odb
write_def $out/3_1_global_place.def
write_verilog $out/3_1_global_place.v
