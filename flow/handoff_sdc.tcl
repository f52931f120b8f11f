source flow/handoff_corner.tcl
set out $::env(FLOW_OUT)
set work $::env(HANDOFF_WORK)
set mode $::env(HANDOFF_MODE)
set source_file constraints/$mode.sdc

# SESSION AS SIGN-OFF READS IT
# Parasitics come before the constraints, so that the mean clock arrivals are measured on the extracted tree.
read_db $out/6_final.odb
read_spef $out/6_final.spef
set ::clock_tree_built 1

# HELPER CALLS
# Each call of the arrival helper is routed through resolve, which keeps the reference register that it returns.
# Only calls on a literal clock name can be replaced in the text, so any other use of the helper stops the run.
set file [open $source_file]
set text [read $file]
close $file
set call {\[at_mean_arrival\s+([A-Za-z_][A-Za-z0-9_]*)\s*\]}
set session_text [regsub -all $call $text {[::handoff::resolve \1]}]
foreach line [split $session_text \n] {
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
        error "$source_file: helper call that can't be resolved in place: [string trim $line]"
    }
}

namespace eval ::handoff {
    variable resolved {}
}
proc ::handoff::resolve {clock} {
    variable resolved
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
        error "at_mean_arrival $clock gave '$words' with no reference pin: the layout has no propagated tree"
    }
    set name [get_full_name [lindex $words 3]]
    if {[dict exists $resolved $clock] && [dict get $resolved $clock] ne $name} {
        error "at_mean_arrival $clock gave two reference pins in one session"
    }
    dict set resolved $clock $name
    return $words
}

file mkdir $work
set session_file $work/${mode}_${corner}_session.sdc
set file [open $session_file w]
puts -nonewline $file $session_text
close $file
read_sdc $session_file

# STANDALONE TEXT
# The sourcing line and each helper call are replaced, and every other line is kept as written.
set lines [list "# Written by make handoff from $source_file."]
foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
        lappend lines "# Port budgets count from the clock arrival at a reference register, the one nearest the mean"
        lappend lines "# arrival of its clock at $corner on the final layout."
        continue
    }
    if {[regexp {^\s*source\s} $line]} {
        error "$source_file: a standalone file can't source another: $line"
    }
    while {[regexp -indices $call $line span clock_span]} {
        set clock [string range $line {*}$clock_span]
        if {![dict exists $::handoff::resolved $clock]} {
            error "$source_file: at_mean_arrival $clock was never called while the file was read"
        }
        set pin [dict get $::handoff::resolved $clock]
        if {[regexp {[{}\\]} $pin]} {
            error "reference pin $pin can't be written inside braces"
        }
        set line [string replace $line {*}$span "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"]
    }
    lappend lines $line
}
set file [open $work/${mode}_${corner}.sdc w]
puts $file [join $lines \n]
close $file

# REFERENCE REGISTERS
# The mean is midway between early and late arrival, as the helper measures it.
set file [open $work/references_${mode}_${corner}.txt w]
puts $file [format "%-10s %-6s %9s %9s  %s" clock corner mean_ps ref_ps reference_pin]
dict for {clock name} $::handoff::resolved {
    set pin [get_pins $name]
    set latency [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    puts $file [format "%-10s %-6s %9.1f %9.1f  %s" $clock $corner [mean_clock_arrival $clock] $latency $name]
}
close $file
