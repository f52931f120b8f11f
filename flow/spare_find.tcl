source flow/settings/place.tcl
source flow/spare_rules.tcl
foreach name {SPARE_DEF SPARE_X SPARE_Y SPARE_KIND} {
    if {![info exists ::env($name)]} {
        puts "spare find: $name is not set"
        exit 1
    }
}
set kind $::env(SPARE_KIND)
set kinds [dict create {*}[concat {*}[lmap {name master count} $spare_cluster { list $name $master }]]]
if {![dict exists $kinds $kind]} {
    puts "spare find: no kind $kind in spare_cluster ([join [dict keys $kinds] {, }])"
    exit 1
}
set domain [expr {[info exists ::env(SPARE_CLOCK)] ? $::env(SPARE_CLOCK) : ""}]
if {$domain ne "" && ($kind ne "flop" || $domain ni {core_clk mac_clk hclk})} {
    puts "spare find: SPARE_CLOCK takes core_clk, mac_clk or hclk, and only for flops"
    exit 1
}
set wanted [expr {[info exists ::env(SPARE_COUNT)] ? $::env(SPARE_COUNT) : 5}]

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# CLOCK OF A FLOP
# Back from the clock pin through buffers, gates and muxes to the clock ports, noting the regional and register gates
# on the way. A spare flop behind a register gate loads only while that gate's enable is asserted. The scan ports are
# left out, since the muxes also carry scan_clk and scan_mode.
proc clock_of {net} {
    set ports {}
    set gates {}
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {![string match scan_* [$bterm getName]]} { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set name [string map {\\ {}} [$driver getName]]
            if {[regexp {^(u_cg_\w+)\.} $name -> gate]} { lappend gates $gate }
            if {[regexp {^(.*u_reg_gate_\w+)\.u_icg$} $name -> gate]} { lappend gates $gate }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] ni {ENA SE}} { lappend nets [$input getNet] }
            }
        }
    }
    list [lsort -unique $ports] [lsort -unique $gates]
}

# SPARES OF THE KIND
set x [expr {$::env(SPARE_X) * $micron}]
set y [expr {$::env(SPARE_Y) * $micron}]
set constant [expr {$kind in {tiehi tielo}}]
set spares 0
set found {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_r\d+_c\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> prefix inst_kind]} continue
    incr spares
    if {$inst_kind ne $kind} continue
    if {!$constant && [used $inst $prefix]} continue
    set clock ""
    if {$kind eq "flop"} {
        lassign [clock_of [[$inst findITerm CLK] getNet]] ports gates
        if {$domain ne "" && $ports ne $domain} continue
        set clock [join [concat $ports $gates] " "]
    } elseif {$constant} {
        set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        set net [[lindex $outputs 0] getNet]
        set clock "[$net getName], [expr {[llength [$net getITerms]] - 1}] loads"
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distance [expr {(abs($cx - $x) + abs($cy - $y)) / $micron}]
    lappend found [list $distance [$inst getName] [[$inst getMaster] getName] [expr {$cx / $micron}] \
        [expr {$cy / $micron}] $clock]
}
if {!$spares} {
    puts "spare find: no spare cells in $::env(SPARE_DEF)"
    exit 1
}
if {![llength $found]} {
    puts "spare find: no unused $kind spare[expr {$domain ne {} ? " on $domain" : {}}] in $::env(SPARE_DEF)"
    exit 1
}

# NEAREST
set noun [expr {$constant ? "$kind cells" : "unused $kind spares"}]
puts [format "%d %s%s; nearest to (%.2f, %.2f) um:" [llength $found] $noun [expr {$domain ne "" ? " on $domain" : ""}] \
    $::env(SPARE_X) $::env(SPARE_Y)]
set headings {flop clock tiehi {net, loads} tielo {net, loads}}
set heading [expr {[dict exists $headings $kind] ? [dict get $headings $kind] : ""}]
puts [format "%-28s %-22s %8s %8s %9s  %s" instance master x y distance $heading]
foreach entry [lrange [lsort -real -index 0 $found] 0 [expr {$wanted - 1}]] {
    lassign $entry distance name master cx cy clock
    puts [format "%-28s %-22s %8.2f %8.2f %9.2f  %s" $name $master $cx $cy $distance $clock]
}
