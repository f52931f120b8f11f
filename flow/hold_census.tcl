set database $::env(HOLD_DB)
set table $::env(HOLD_OUT)
read_db $database
set block [ord::get_db_block]

# Hold buffers are traced through plain buffers, and through logic up to this many nets, so that a buffer on a wide
# cone is reported as such in place of walking the whole cone.
set cone_limit 400

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc pin_of {iterm} {
    [$iterm getMTerm] getName
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc macro_name {inst} {
    string map {fakeram7_ ram fakeregfile_ regfile} [[$inst getMaster] getName]
}

# CLOCK DOMAIN OF A REGISTER
# The clock pin is walked back through the tree's buffers and gates to the clock mux of its domain, entering each
# cell at A or CLK. A register gate is passed at its CLK like a buffer, so a core register behind a register gate is
# named after the region of the regional gate above it. One without a regional gate is on the ungated branch.
proc domain_of {inst {clock {CLK clk}}} {
    global domain_cache
    set name "[$inst getName]/$clock"
    if {[info exists domain_cache($name)]} {
        return $domain_cache($name)
    }
    set clock_pin NULL
    foreach iterm [$inst getITerms] {
        if {[pin_of $iterm] in $clock} {
            set clock_pin $iterm
        }
    }
    set region ""
    set domain unknown
    set net [expr {$clock_pin eq "NULL" ? "NULL" : [$clock_pin getNet]}]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set cell_name [$cell getName]
        if {[regexp {^u_(core|mac|hclk)_clock_mux\.} $cell_name -> found]} {
            set domain $found
            break
        }
        if {[regexp {^u_cg_([a-z0-9]+)\.} $cell_name -> found] && $region eq ""} {
            set region $found
        }
        set next NULL
        foreach iterm [$cell getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [pin_of $iterm] in {A CLK}} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    if {$domain eq "core"} {
        set domain [expr {$region eq "" ? "core.ungated" : "core.$region"}]
    }
    set domain_cache($name) $domain
    return $domain
}

proc port_group {name} {
    foreach {pattern group} {
        scan_in* scan_in scan_out* scan_out scan_en scan_en scan_mode scan_mode tx_credit tx_credit
        tx_* tx rx_* rx pause_req* pause ahb_* ahb hrst_n ahb core_rst_n reset mac_rst_n reset
    } {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    return $name
}

# A macro pin is timed on the clock of its own port: the read or write clock of a register file, or the single
# clock of a RAM.
proc macro_domain {inst pin} {
    if {[$inst findITerm clk] ne "NULL"} {
        return [domain_of $inst clk]
    }
    domain_of $inst [expr {[string index $pin 0] eq "r" ? "rclk" : "wclk"}]
}

proc is_reset_sync {inst} {
    regexp {^u_(core|mac)_reset_sync\.(meta|sync)_q} [$inst getName]
}

# ENDPOINTS
# Each class names the pin and, for a register, its domain: si, d, se and async pins of flops, macro inputs, clock
# gate enables (register gates apart from the regional and macro gates), output ports. A class is marked with a
# trailing * when logic stands between the buffer and the pin.
proc endpoints_of {net} {
    global cone_limit
    set found {}
    set queue [list [list $net ""]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net mark
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[dict size $seen] > $cone_limit} {
            dict set found "cone$mark" 1
            break
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set found "out:[port_group [$bterm getName]]$mark" 1
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [pin_of $iterm]
            if {[$master isBlock]} {
                dict set found "macro:[macro_name $inst]:[macro_domain $inst $pin]$mark" 1
            } elseif {[string match {ICG*} [$master getName]]} {
                set gate [expr {[regexp {(^|\.)u_reg_gate_\w+\.u_icg$} [$inst getName]] ? "register_gate" : "gate"}]
                dict set found "[expr {$pin eq "ENA" ? "${gate}_enable" : "${gate}_$pin"}]$mark" 1
            } elseif {[$master isSequential]} {
                set kind [string tolower $pin]
                if {$kind ni {si d se}} {
                    set kind async
                }
                set domain [domain_of $inst]
                if {[is_reset_sync $inst]} {
                    set domain reset_sync
                }
                dict set found "$kind:$domain$mark" 1
            } elseif {[is_buffer $inst]} {
                set out [output_of $inst]
                if {$out ne "NULL"} {
                    lappend queue [list [$out getNet] $mark]
                }
            } else {
                foreach out [$inst getITerms] {
                    if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] *]
                    }
                }
            }
        }
    }
    dict keys $found
}

# START POINTS
proc starts_of {net} {
    global cone_limit
    set found {}
    set queue [list [list $net ""]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net mark
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[dict size $seen] > $cone_limit} {
            dict set found "cone$mark" 1
            break
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                dict set found "in:[port_group [$bterm getName]]$mark" 1
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set found "macro:[macro_name $inst]:[macro_domain $inst [pin_of $driver]]$mark" 1
        } elseif {[$master isSequential]} {
            set domain [domain_of $inst]
            if {[is_reset_sync $inst]} {
                set domain reset_sync
            }
            dict set found "flop:$domain$mark" 1
        } elseif {[string match {TIE*} [$master getName]]} {
            dict set found "tie$mark" 1
        } else {
            set next_mark [expr {[is_buffer $inst] ? $mark : "*"}]
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                    lappend queue [list [$iterm getNet] $next_mark]
                }
            }
        }
    }
    dict keys $found
}

# CENSUS
# One line per hold buffer: name, cell, start classes and endpoint classes.
set file [open $table w]
set count 0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
        continue
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    puts $file [join [list [$inst getName] [[$inst getMaster] getName] [join [lsort [starts_of $in_net]] ,] \
        [join [lsort [endpoints_of $out_net]] ,]] "\t"]
    incr count
}
close $file
puts "hold census: $count hold buffers in $database"
