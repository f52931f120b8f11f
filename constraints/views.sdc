# The timing views leave the driving cell to the chip, which would otherwise be counted into every arc. The
# functional file is read without its set_driving_cell lines, because a later set_drive 0 leaves the cell in place.
set file [open [file join [file dirname [info script]] func.sdc]]
set text [read $file]
close $file
if {[regexp -line {^\s*set_driving_cell\s.*\\$} $text]} {
    error "views.sdc: a set_driving_cell line of func.sdc continues on the next line"
}
eval [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]

# The views carry no on-chip variation derate, since the chip applies its own to every arc of a model.
unset_timing_derate
