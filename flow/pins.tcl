# PINS
# The chip top is routed to release 1.0's pins, so every signal pin stands where that release's LEF abstract has it:
# the same layer and the same rectangle on the same side. The pin table holds them, one row a rectangle; it is
# generated from that abstract (make pin-table) and names its source. Its supply rows belong to the power grid,
# which draws them, and are compared only in the hand-off's pin check.
set table_file [open $pin_table]
set wanted [dict create]
while {[gets $table_file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[llength $line] != 9} {
        error "pins: cannot read the line '$line' of $pin_table"
    }
    lassign $line name direction use layer side x_low y_low x_high y_high
    if {$use in {POWER GROUND}} {
        continue
    }
    if {[dict exists $wanted $name]} {
        error "pins: $name has more than one rectangle in $pin_table"
    }
    if {[$block findBTerm $name] eq "NULL"} {
        error "pins: $name of $pin_table is not a port of the design"
    }
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x_low + $x_high) / 2.0}] [expr {($y_low + $y_high) / 2.0}]] \
        -pin_size [list [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
    dict set wanted $name [list $layer {*}[lmap value [list $x_low $y_low $x_high $y_high] {
        expr {round($value * $micron)}
    }]]
}
close $table_file

# Every signal port must now stand exactly on its row, and no port may be left out of the table.
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $wanted $name]} {
        lappend misplaced "$name has no row in $pin_table"
        continue
    }
    set bpins [$bterm getBPins]
    set boxes [concat {*}[lmap bpin $bpins { $bpin getBoxes }]]
    if {[llength $boxes] != 1} {
        lappend misplaced "$name has [llength $boxes] shapes"
        continue
    }
    set box [lindex $boxes 0]
    set got [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$got ne [dict get $wanted $name]} {
        lappend misplaced "$name stands at {$got}, the table has {[dict get $wanted $name]}"
    }
}
if {[llength $misplaced]} {
    error "pins: [llength $misplaced] ports differ from $pin_table:\n[join [lrange $misplaced 0 19] \n]"
}
puts "pins: [dict size $wanted] signal pins placed from $pin_table"
