set platform $::env(FLOW_HOME)/platforms/asap7

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(SPLIT_DEF)
set block [ord::get_db_block]

# CLOCK OF EACH SINK AND CLOCK CELL
# The walk goes up from a clock pin through buffers, inverters and gates to the clock mux of its domain. The branch
# is the first regional or macro gate met on the way, or the domain's ungated part. A register gate takes the branch
# above it. Clock cells above a regional or macro gate are the trunk's.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc trace {net} {
    set branch ""
    set cells {}
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list none $branch $cells]
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[regexp {^u_(core|mac|hclk)_clock_mux\.} $name -> domain]} {
            return [list $domain [expr {$branch eq "" ? "ungated" : $branch}] $cells]
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {[regexp {(^|\.)u_reg_gate_\w+\.u_icg$} $name]} {
                lappend cells [list $inst ""]
            } elseif {$branch eq ""} {
                regexp {^(u_cg_[a-z0-9]+|u_macro_gate_[a-z0-9_]+)\.} $name -> branch
                lappend cells [list $inst $branch]
            } else {
                lappend cells [list $inst trunk]
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            lappend cells [list $inst [expr {$branch eq "" ? "" : "trunk"}]]
            set net [[$inst findITerm A] getNet]
        } else {
            return [list none $branch $cells]
        }
    }
    return [list none $branch $cells]
}

set out [open $::env(SPLIT_OUT) w]
puts $out "instance\tpin\tkind\tclock\tbranch"
set seen {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        set pins [lmap iterm [$inst getITerms] {
            expr {[[$iterm getMTerm] getName] in {clk wclk rclk} ? $iterm : [continue]}
        }]
        set kind macro
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set pins [list [$inst findITerm CLK]]
        set kind flop
    } else {
        continue
    }
    foreach iterm $pins {
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [trace [$iterm getNet]] domain branch cells
        puts $out [join [list [string map {\\ {}} [$inst getName]] [[$iterm getMTerm] getName] $kind $domain $branch] \t]
        foreach entry $cells {
            lassign $entry cell where
            if {$where eq ""} {
                set where $branch
            }
            set name [$cell getName]
            if {![dict exists $seen $name] || $where eq "trunk"} {
                dict set seen $name [list $domain $where]
            }
        }
    }
}
dict for {name where} $seen {
    puts $out [join [list [string map {\\ {}} $name] - clock {*}$where] \t]
}
close $out
