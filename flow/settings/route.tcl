# GLOBAL ROUTING
# A quarter of every layer's capacity is held back for the detailed router's pin access and the NDR trunk.
set layer_adjustment 0.25

# REPAIR ON GLOBAL ROUTES
# As after the tree, setup repair runs only where an endpoint is under the margin. Hold waits for the routed ECO.
set route_setup_margin 30

# DETAILED ROUTING
set route_iterations 64

# FILL
# Rows hold all three threshold flavours, and each gap takes a filler of its neighbours' implant.
set filler_cells {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${cell}_ASAP7_75t_$vt
    }
}

# ECO ON THE ROUTED DATABASE
set eco_setup_margin 25
# Sign-off's own extraction read a scan_in path 2 ps short in shift mode at FF where the flow read 5 ps to spare.
set eco_hold_margin 15
