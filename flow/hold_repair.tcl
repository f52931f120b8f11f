# Hold repair with the hold cells of flow/settings/cts.tcl alone, first on paths with the given setup slack to spare
# and then, for the ends left, with the smaller ones too down to the second setup margin. Buffers are barred while it
# runs, so that no BUFx2 stands in for a hold cell.
proc repair_hold {hold_margin setup_margin fine_setup_margin} {
    set_dont_use [get_lib_cells */BUF*]
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    if {[sta::worst_slack -min] < $hold_margin} {
        unset_dont_use $::fine_hold_cells
        repair_timing -hold -hold_margin $hold_margin -setup_margin $fine_setup_margin
    }
    unset_dont_use [get_lib_cells */BUF*]
    set_dont_use $::dont_use_cells
}
