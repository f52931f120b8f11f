source flow/handoff_corner.tcl
set out $::env(FLOW_OUT)
set views $::env(HANDOFF_DIR)

# LAYOUT AND VIEW CONSTRAINTS
# Parasitics are read again after the constraints, because the arrival helper in them has the timer keep the
# reduced nets of the first reading.
read_db $out/6_final.odb
read_spef $out/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/views.sdc
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef

# The writer's own first line names the writer and its release, so it gives way to the line of the make target,
# and a view changes only when the layout does.
proc mark_view {path line} {
    set file [open $path]
    set text [read $file]
    close $file
    set lines [split $text \n]
    if {[string match *generated-by:* [lindex $lines 0]]} {
        set lines [lrange $lines 1 end]
    }
    set file [open $path w]
    puts -nonewline $file [join [linsert $lines 0 $line] \n]
    close $file
}

# TIMING VIEW
write_timing_model -library_name cirebon_ibuf_$corner $views/cirebon_ibuf_$corner.lib
mark_view $views/cirebon_ibuf_$corner.lib "/* Written by make handoff from the final layout at $corner. */"

# ABSTRACT, NETLIST, PARASITICS AND GDS
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/cirebon_ibuf.lef
    mark_view $views/cirebon_ibuf.lef "# Written by make handoff from the final layout."
    file copy -force $out/6_final.v $views/cirebon_ibuf.v
    file copy -force $out/6_final.gds $views/cirebon_ibuf.gds
    file copy -force $out/6_final.spef $views/cirebon_ibuf.spef
}
