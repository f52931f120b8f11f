source flow/handoff_corner.tcl
set out $::env(FLOW_OUT)
set views $::env(HANDOFF_DIR)
set cell $::env(HANDOFF_CELL)

# LAYOUT AND VIEW CONSTRAINTS
# The session is set up as for the view under the design's name, so that the two views differ only in their names.
# Parasitics are read again after the constraints, as there.
read_db $out/6_final.odb
read_spef $out/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/views.sdc
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef

# TIMING VIEW
set path $views/${cell}_$corner.lib
write_timing_model -library_name ${cell}_$corner -cell_name $cell $path

# FIRST LINE
# The writer's line gives way to the one that the view under the design's own name carries.
set file [open $path]
set lines [split [read $file] \n]
close $file
if {[string match *generated-by:* [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
}
set lines [linsert $lines 0 "/* Written by make handoff from the final layout at $corner. */"]
set file [open $path w]
puts -nonewline $file [join $lines \n]
close $file
