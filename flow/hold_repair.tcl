# Hold repair with the hold cells of flow/settings/cts.tcl alone, first on paths with the given setup slack to spare
# and then, for the ends left, with the smaller ones too down to the second setup margin. Buffers are barred while it
# runs, so that no BUFx2 stands in for a hold cell. Only the ends that miss the margin are padded: with ends left just
# over it by the smaller cells, a repair that also padded the near ones took 452 cells for one end 0.02 ps short.
proc repair_hold {hold_margin setup_margin fine_setup_margin} {
    set_dont_use [get_lib_cells */BUF*]
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_missed_only -hold_margin $hold_margin -setup_margin $setup_margin
    if {[sta::worst_slack -min] < $hold_margin} {
        unset_dont_use $::fine_hold_cells
        repair_timing -hold -hold_missed_only -hold_margin $hold_margin -setup_margin $fine_setup_margin
    }
    unset_dont_use [get_lib_cells */BUF*]
    set_dont_use $::dont_use_cells
}

# Each HB4 takes the smallest hold cell that still meets the hold margin on every path through it, so that one cell
# pads each path at the least area.
proc shrink_hold_cells {hold_margin} {
    unset_dont_use [concat $::hold_cells $::fine_hold_cells]
    set shrunk 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![regexp {^hold[0-9]+$} $name] || $master ni $::hold_cells} continue
        incr cells
        set cell [get_cells $name]
        set output [get_pins $name/Y]
        set kept $master
        foreach candidate $::fine_hold_cells {
            replace_cell $cell $candidate
            if {[get_property $output slack_min] >= $hold_margin} {
                set kept $candidate
                break
            }
        }
        if {$kept eq $master} {
            replace_cell $cell $master
        } else {
            incr shrunk
        }
    }
    set_dont_use $::dont_use_cells
    puts "hold cells: $shrunk of $cells HB4 cells take a smaller hold cell"
}
