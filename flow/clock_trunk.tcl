set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set row_height 0.27
set regions {bank0 bank1 bank2 bank3 qm deq cnt}

proc centre_of {inst} {
    set box [$inst getBBox]
    set micron [[$inst getBlock] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

proc move_to {inst x y} {
    set micron [[$inst getBlock] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus PLACED
}

proc loads_of {net} {
    lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# A new buffer takes the given loads off their net and drives them from its own net, which gets the given name; the
# buffer gets it with _buf appended, since a SPEF reader cannot tell an instance from a net of the same name. The
# loads' net keeps its name and driver, so names already handed to the timer stay valid.
proc buffer_loads {loads master name location} {
    set block [ord::get_db_block]
    set source [[lindex $loads 0] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buf]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    move_to $buffer {*}$location
    return $buffer
}

# ROOTS
# The root buffer stands where the core_clk pin meets the core, with the scan clock mux a row inward and the trunk
# driver 3 um along the edge. scan_clk gets a root buffer where its own pin meets the core, which drives the three
# muxes. The legaliser takes each off any macro in the way.
proc pin_centre {block port} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set micron [$block getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}
proc edge_point {block port} {
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set micron [$block getDbUnitsPerMicron]
    lassign [pin_centre $block $port] x y
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    if {[$box yMin] == [$die yMin]} {
        return [list $x [expr {[$core yMin] / double($micron)}] {1 0} {0 1}]
    } elseif {[$box xMax] == [$die xMax]} {
        return [list [expr {[$core xMax] / double($micron) - $::root_inset}] $y {0 1} {-1 0}]
    }
    error "clock trunk: $port enters neither on the south nor on the east edge"
}
lassign [edge_point $block core_clk] root_x root_y along inward
set core_mux [$block findInst u_core_clock_mux.u_mux]
buffer_loads [loads_of [$block findNet core_clk]] $root_buffer clock_root [list $root_x $root_y]
move_to $core_mux [expr {$root_x + [lindex $inward 0] * $row_height}] [expr {$root_y + [lindex $inward 1] * $row_height}]
set core_clock_net [[$core_mux findITerm Y] getNet]
buffer_loads [loads_of [$block findNet scan_clk]] $root_buffer clock_scan_root [lrange [edge_point $block scan_clk] 0 1]

# REGIONAL GATES
# Each gate goes to the centroid of the registers it clocks, and its enable flop, with the inverter that drives the
# gate from the flop's QN, goes beside it.
foreach region $regions {
    set gate [$block findInst u_cg_$region.u_icg]
    set sinks [lmap iterm [loads_of [[$gate findITerm GCLK] getNet]] { centre_of [$iterm getInst] }]
    lassign [mean_point $sinks] x y
    move_to $gate $x $y

    set enable [driver_of [[$gate findITerm ENA] getNet]]
    set step 1.0
    while {$enable ne "NULL"} {
        set cell [$enable getInst]
        move_to $cell [expr {$x + $step}] $y
        set step [expr {$step + 1.5}]
        if {![string match {INV*} [[$cell getMaster] getName]] && ![string match {BUF*} [[$cell getMaster] getName]]} {
            break
        }
        set enable [driver_of [[$cell findITerm A] getNet]]
    }
}

# MACRO GATES
# Each macro port's gate goes to the centroid of the clock pins behind it. Its enable is the port's own access,
# which stays where placement put it.
set macro_gates [lmap inst [$block getInsts] {
    expr {[string match {u_macro_gate_*.u_icg} [$inst getName]] ? $inst : [continue]}
}]
foreach gate $macro_gates {
    set pins [lmap iterm [loads_of [[$gate findITerm GCLK] getNet]] { centre_of [$iterm getInst] }]
    move_to $gate {*}[mean_point $pins]
}
set macro_gate_names [lmap gate $macro_gates { $gate getName }]

# REGISTER GATES
# Each register gate drives its flops with no buffer, so it goes to their centroid, at the size of the settings. The
# tree builder then takes it for a leaf and starts its clock early by the time behind it.
set register_gates [lmap inst [$block getInsts] {
    expr {[string match {*u_reg_gate_*.u_icg} [$inst getName]] ? $inst : [continue]}
}]
proc median {values} {
    set values [lsort -real $values]
    set middle [expr {[llength $values] / 2}]
    if {[llength $values] % 2} {
        return [lindex $values $middle]
    }
    expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}
}

# A flop farther than the reach from the median of its gate's flops joins them. Such flops hold the constant upper
# bits of a read or status word, which the placer leaves anywhere; 100 um from their gate they broke the sign-off's
# 60 ps clock slew at TT (91.6 ps at the wide outline's status register).
set gathered 0
foreach gate $register_gates {
    set loads [loads_of [[$gate findITerm GCLK] getNet]]
    set points [lmap iterm $loads { centre_of [$iterm getInst] }]
    set centre [list [median [lmap point $points { lindex $point 0 }]] [median [lmap point $points { lindex $point 1 }]]]
    foreach iterm $loads point $points {
        if {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1]) > $register_gate_reach} {
            move_to [$iterm getInst] {*}$centre
            incr gathered
        }
    }
    set flops [lmap iterm $loads { centre_of [$iterm getInst] }]
    move_to $gate {*}[mean_point $flops]
    $gate swapMaster [[ord::get_db] findMaster $register_gate_cell]
}
puts "register gates: [llength $register_gates] placed at their flops, $gathered far flops gathered"

# UNGATED BRANCH
# Synchronisers, reset trees, the credit counter and the enable flops share one tap at their centroid.
set ungated [lmap iterm [loads_of $core_clock_net] {
    expr {[[$iterm getInst] getName] in $macro_gate_names || [string match {u_cg_*} [[$iterm getInst] getName]] ? [continue] : $iterm}
}]
set ungated_tap [buffer_loads $ungated $tap_buffer clock_tap_ungated \
    [mean_point [lmap iterm $ungated { centre_of [$iterm getInst] }]]]

# TRUNK
# A driver beside the mux sends the clock up the trunk to a buffer at the centroid of the regional gates and the
# ungated tap, which feeds them and the core_clk macro gates.
set trunk_points [lmap iterm [loads_of $core_clock_net] {
    expr {[[$iterm getInst] getName] in $macro_gate_names ? [continue] : [centre_of [$iterm getInst]]}
}]
buffer_loads [loads_of $core_clock_net] $trunk_buffer clock_trunk [mean_point $trunk_points]
buffer_loads [loads_of $core_clock_net] $trunk_driver clock_trunk_driver \
    [list [expr {$root_x + [lindex $along 0] * 3.0 + [lindex $inward 0] * $row_height}] \
        [expr {$root_y + [lindex $along 1] * 3.0 + [lindex $inward 1] * $row_height}]]

# create_ndr takes a layer range as FIRST:LAST. Given the routing commands' FIRST-LAST, it warns and makes a rule with
# no layers, which routes the trunk at minimum width and spacing.
set trunk_layers [string map {- :} $clock_layers]
create_ndr -name $trunk_rule -width [list $trunk_layers $trunk_width] -spacing [list $trunk_layers $trunk_spacing]
set widened 0
foreach layer_rule [[$block findNonDefaultRule $trunk_rule] getLayerRules] {
    if {[$layer_rule getWidth] == round($trunk_width * $micron)} {
        puts [format "trunk rule on %s: width %.3f um, spacing %.3f um" [[$layer_rule getLayer] getName] \
            [expr {[$layer_rule getWidth] / double($micron)}] [expr {[$layer_rule getSpacing] / double($micron)}]]
        incr widened
    }
}
if {!$widened} {
    error "trunk rule $trunk_rule widens no layer of $clock_layers"
}
foreach net [list clock_root [$core_clock_net getName] clock_trunk_driver clock_trunk] {
    assign_ndr -ndr $trunk_rule -net $net
}

# MAC_CLK TAP
# The FIFO's write gate stays on the mux output, and the mac_clk registers move to a tap at their centroid, so that
# the two branches can be balanced like the core_clk ones.
set mac_clock_net [[[$block findInst u_mac_clock_mux.u_mux] findITerm Y] getNet]
set mac_registers [lmap iterm [loads_of $mac_clock_net] {
    expr {[[$iterm getInst] getName] in $macro_gate_names ? [continue] : $iterm}
}]
set mac_tap [buffer_loads $mac_registers $tap_buffer clock_tap_mac \
    [mean_point [lmap iterm $mac_registers { centre_of [$iterm getInst] }]]]

# TREES
# Each gated region, each macro gate, the ungated branch, mac_clk and hclk get a tree of their own under their tap.
# The tap nets are named to the tree builder, which would otherwise buffer the trunk again and give the gated branches
# no tree.
set hclk_net [[[$block findInst u_hclk_clock_mux.u_mux] findITerm Y] getNet]
set tap_nets {}
foreach region $regions {
    lappend tap_nets [[[$block findInst u_cg_$region.u_icg] findITerm GCLK] getNet]
}
foreach gate $macro_gates {
    lappend tap_nets [[$gate findITerm GCLK] getNet]
}
lappend tap_nets [[$ungated_tap findITerm Y] getNet] [[$mac_tap findITerm Y] getNet] $hclk_net
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $tap_nets { $net getName }] -buf_list $clock_buffers \
    -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
    -max_skew $tree_max_skew

# BRANCH BALANCE
# The tree builder balances each branch on its own, so the branches of a domain are brought to one latency here. The
# target is the latest arrival of any branch without delay buffers in each round, and an earlier branch gets delay
# buffers in front of its gate or tap, one a round, until its own latest arrival is within the tolerance of the
# target. Register gates spread the counters' branch over about 30 ps, and aligning the branches' middles instead put
# its latest flops 20 ps over every other branch. A macro gate's branch starts at the trunk, so its delay buffers put
# the gate where its pins land at the registers' latency.
proc branch_nets {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            lappend found [$net getName]
            foreach iterm [loads_of $net] {
                set cell [$iterm getInst]
                set master [[$cell getMaster] getName]
                if {[string match {BUF*} $master]} {
                    lappend next [[$cell findITerm Y] getNet]
                } elseif {[string match {ICG*} $master]} {
                    lappend next [[$cell findITerm GCLK] getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

proc branch_window {nets} {
    set late -1e9
    set early 1e9
    foreach name $nets {
        foreach pin [get_pins -of_objects [get_nets $name]] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match {BUF*} $master] || [string match {ICG*} $master]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            set late [expr {max($late, $arrival)}]
            set early [expr {min($early, $arrival)}]
        }
    }
    list $early $late
}

proc balance {label roots inputs {leads {}}} {
    global balance_limit balance_tolerance branch_tolerance branch_first_tolerance delay_buffer
    set padded {}
    for {set round 0} {$round < $balance_limit} {incr round} {
        set lates {}
        dict for {branch root} $roots {
            lassign [branch_window [branch_nets $root]] early late
            dict set lates $branch $late
            puts [format "clock balance round %d: %-8s %-24s early %6.1f late %6.1f" $round $label $branch $early $late]
        }
        # The target is the latest branch that has no delay buffer, in each round. Buffers in front of the other
        # gates unload the trunk, so the latest branch arrives earlier after the first round (the counters' fell
        # from 330.3 to 321.8 ps in the wide outline of commit 3a1f736, and a target kept from the first round left
        # every other branch padded to 330.3). A padded branch never sets it, or the branches would chase each other.
        set target [tcl::mathfunc::max {*}[lmap {branch late} $lates {
            expr {[dict exists $padded $branch] ? -1e9 :
                  $late + ([dict exists $leads $branch] ? [dict get $leads $branch] : 0)}
        }]]
        set moved 0
        dict for {branch late} $lates {
            set lead [expr {[dict exists $leads $branch] ? [dict get $leads $branch] : 0}]
            # A register branch may end no later than the target, and the first round's target still carries the
            # trunk's load, so those branches take a buffer only further early (flow/settings/cts.tcl). A macro
            # branch keeps the tolerance.
            if {[dict exists $leads $branch]} {
                set tolerance $balance_tolerance
            } else {
                set tolerance [expr {$round == 0 ? $branch_first_tolerance : $branch_tolerance}]
            }
            if {$target - $lead - $late < $tolerance} {
                continue
            }
            set input [dict get $inputs $branch]
            buffer_loads [list $input] $delay_buffer clock_delay_${branch}_$round [centre_of [$input getInst]]
            dict set padded $branch 1
            set moved 1
        }
        if {!$moved} {
            break
        }
        estimate_parasitics -placement
    }
}

# The layout's constraints leave the scan clock mux free, so core_clk is selected for the measurement alone.
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement
set branch_roots [dict create ungated [[$ungated_tap findITerm Y] getNet]]
set branch_inputs [dict create ungated [$ungated_tap findITerm A]]
foreach region $regions {
    set gate [$block findInst u_cg_$region.u_icg]
    dict set branch_roots $region [[$gate findITerm GCLK] getNet]
    dict set branch_inputs $region [$gate findITerm CLK]
}
set mac_roots [dict create mac [[$mac_tap findITerm Y] getNet]]
set mac_inputs [dict create mac [$mac_tap findITerm A]]
set macro_leads {}
foreach gate $macro_gates {
    regexp {^u_macro_gate_([a-z0-9_]+)\.} [$gate getName] -> port
    set branch macro_$port
    dict set macro_leads $branch [expr {[dict exists $macro_port_leads $port] ? [dict get $macro_port_leads $port] : $macro_lead}]
    if {[$gate findITerm CLK] in [loads_of $mac_clock_net]} {
        dict set mac_roots $branch [[$gate findITerm GCLK] getNet]
        dict set mac_inputs $branch [$gate findITerm CLK]
    } else {
        dict set branch_roots $branch [[$gate findITerm GCLK] getNet]
        dict set branch_inputs $branch [$gate findITerm CLK]
    }
}
balance core_clk $branch_roots $branch_inputs $macro_leads
balance mac_clk $mac_roots $mac_inputs $macro_leads

# SCAN CLOCK BALANCE
# In shift mode scan_clk reaches the mac_clk and hclk registers through their own short trees, about 100 ps ahead of
# the core registers, which set the mean arrival that the tester's port budgets count from. The hold repair would
# then pad the functional port paths of those domains. Delay buffers on each mux's scan_clk input bring both trees
# to the middle arrival of the core registers instead.
set_case_analysis 1 [get_ports scan_mode]
estimate_parasitics -placement
set core_nets {}
dict for {region root} $branch_roots {
    lappend core_nets {*}[branch_nets $root]
}
lassign [branch_window $core_nets] early late
set scan_target [expr {($early + $late) / 2}]
puts [format "scan clock balance: core registers early %6.1f late %6.1f" $early $late]
set scan_inputs {}
foreach domain {mac hclk} {
    set mux [$block findInst u_${domain}_clock_mux.u_mux]
    foreach iterm [loads_of [$block findNet clock_scan_root]] {
        if {[$iterm getInst] eq $mux} {
            dict set scan_inputs $domain $iterm
        }
    }
}
for {set round 0} {$round < $scan_balance_limit} {incr round} {
    set moved 0
    dict for {domain scan_input} $scan_inputs {
        set mux [$scan_input getInst]
        lassign [branch_window [branch_nets [[$mux findITerm Y] getNet]]] early late
        set middle [expr {($early + $late) / 2}]
        puts [format "scan clock balance round %d: %-8s early %6.1f late %6.1f" $round $domain $early $late]
        if {$scan_target - $middle <= $balance_tolerance} {
            continue
        }
        buffer_loads [list $scan_input] $delay_buffer clock_scan_delay_${domain}_$round [centre_of $mux]
        set moved 1
    }
    if {!$moved} {
        break
    }
    estimate_parasitics -placement
}
unset_case_analysis [get_ports scan_mode]
