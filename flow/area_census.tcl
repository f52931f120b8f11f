read_db $::env(AREA_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# INSTANCES
set file [open $::env(AREA_CELLS) w]
puts $file [join {instance master placement} \t]
foreach inst [$block getInsts] {
    puts $file [join [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
        [$inst getPlacementStatus]] \t]
}
close $file
puts "area census: [llength [$block getInsts]] instances in $::env(AREA_DB)"

# MASTERS
# Every master of the loaded libraries, so that a flop's plain twin can be sized although no instance uses it.
if {[info exists ::env(AREA_MASTERS)]} {
    set file [open $::env(AREA_MASTERS) w]
    puts $file [join {master type sequential width_um height_um} \t]
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            puts $file [join [list [$master getName] [$master getType] [$master isSequential] \
                [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]] \t]
        }
    }
    close $file
}

# CONNECTIONS
# One line per signal terminal. A block port has no instance, and its direction is the port's own.
if {[info exists ::env(AREA_NETS)]} {
    set file [open $::env(AREA_NETS) w]
    puts $file [join {net instance pin direction} \t]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [string map {\\ {}} [$net getName]]
        foreach bterm [$net getBTerms] {
            puts $file [join [list $name - [string map {\\ {}} [$bterm getName]] [$bterm getIoType]] \t]
        }
        foreach iterm [$net getITerms] {
            puts $file [join [list $name [string map {\\ {}} [[$iterm getInst] getName]] \
                [[$iterm getMTerm] getName] [$iterm getIoType]] \t]
        }
    }
    close $file
}
