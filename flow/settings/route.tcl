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
# Hold cells are shrunk only as far as this slack. The sign-off read a shift path from the deq region to the cnt
# region at -4 ps where the flow read +16.6 ps with its smallest hold cell, since it puts that far branch of the
# trunk 19 ps later.
set hold_shrink_margin 25
# Hold cells go first only on paths with this much setup slack, since the largest costs 70 ps at SS.
set eco_hold_setup_margin 40

# SIZING RECOVERY
# The recovery keeps the routed ECO's hold margin, since the layout tool reads some hold paths up to 9 ps more
# kindly than the sign-off, and 35 ps of setup slack, 5 ps over the sign-off's goal.
set recover_passes 4
set recover_setup_margin 35
set recover_hold_margin 15
# The recovery prices power and area together, by default 0.5% of area for 1% of power. Here area decides.
set recover_area_per_power 0.01
