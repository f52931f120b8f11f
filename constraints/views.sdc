# The timing views leave the driving cell to the chip, which would otherwise be counted into every arc.
source [file join [file dirname [info script]] func.sdc]
set_drive 0 [all_inputs]
