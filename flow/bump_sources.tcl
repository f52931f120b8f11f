source flow/settings/floorplan.tcl
set out $::env(FLOW_OUT)
read_db $out/2_floorplan.odb

# M9 STRAPS
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            dict lappend straps $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        }
    }
}

# FEED POINTS
# A bump lands on every strap of its net that lies wholly under it. Three points on each such strap, at the middle
# and at both ends of the bump, stand for the bump's contact along that strap.
set reach [expr {($bump_size - $top_width_m9) / 2}]
set points [dict create VDD {} VSS {}]
lassign $bump_origin x0 y0
for {set row 0} {$row < $bump_rows} {incr row} {
    for {set column 0} {$column < $bump_columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [expr {$x0 + $column * $bump_pitch}]
        set y [expr {$y0 + $row * $bump_pitch}]
        foreach strap [lsort -real [dict get $straps $net]] {
            if {abs($strap - $x) > $reach} {
                continue
            }
            foreach dy [list [expr {-$reach}] 0 $reach] {
                dict lappend points $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
            }
        }
    }
}

set file [open $out/bump_sources.toml w]
foreach net {VDD VSS} {
    puts $file "sources.$net = \["
    foreach {a b c} [dict get $points $net] {
        puts $file "    [join [lsearch -all -inline -not [list $a $b $c] {}] {, }],"
    }
    puts $file "\]"
}
close $file
