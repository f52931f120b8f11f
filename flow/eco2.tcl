source flow/kit.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/spare_rules.tcl
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco2: no instance $name in the released database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco2: [$inst getName]/$pin is on no net"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco2: net [$net getName] has no driving cell"
}

proc expect_master {inst pattern} {
    if {![string match $pattern [[$inst getMaster] getName]]} {
        error "eco2: [$inst getName] is [[$inst getMaster] getName], expected $pattern"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc centroid {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# ROUTING LAYERS OF A NET
# The highest routing level that a net's wire reaches, 0 for a net without wire.
proc top_level {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set top 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set level [[$decoder getLayer] getRoutingLevel]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set level [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set level [[[$decoder getVia] getTopLayer] getRoutingLevel]
        } else {
            continue
        }
        set top [expr {max($top, $level)}]
    }
    return $top
}

# COPIES OF A SIGNAL
# Repair leaves many signals on several nets: the net itself, buffered copies and copies behind two inverters, or
# complements behind one. A tap takes the copy whose wire stays lowest, so that its branch changes few masks, and
# of those the one whose driver is nearest to the point.
proc outputs_of {net pattern} {
    set nets {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match $pattern [[$inst getMaster] getName]]} {
            lappend nets [pin_net $inst Y]
        }
    }
    return $nets
}
proc copies {net} {
    set nets [concat [list $net] [outputs_of $net BUF*]]
    foreach inverted [outputs_of $net INV*] {
        lappend nets {*}[outputs_of $inverted INV*]
    }
    return $nets
}
proc complements {net} {
    set nets {}
    foreach inverted [outputs_of $net INV*] {
        lappend nets $inverted {*}[outputs_of $inverted BUF*]
    }
    return $nets
}
proc lowest {nets point} {
    if {![llength $nets]} {
        error "eco2: no net to tap"
    }
    lassign $point x y
    set ranked {}
    foreach net $nets {
        lassign [centre [driver $net]] cx cy
        lappend ranked [list [top_level $net] [expr {abs($cx - $x) + abs($cy - $y)}] $net]
    }
    lindex [lsort -integer -index 0 [lsort -real -index 1 $ranked]] 0 2
}

# NETS OF THE RELEASED NETLIST
# Every net that the change reads is found from the registers that the RTL names. Bit 0 of CONTROL is read by an
# AO33 whose first term is global_block, slot 0 and clock_gate_off, and written through an AO332 whose middle term
# is the write of the global block, slot 0 and access_data[0].
set control_0 [instance {u_regs_qm.clock_gate_off$_SDFFE_PP0P_}]
set read_data_1 [instance {u_regs_qm.read_data_q[1]$_SDFFE_PP0P_}]
set ect_3 [instance {u_aqm.e3_ect$_DFF_P_}]
set ect_4 [instance {u_aqm.e4_ect$_DFF_P_}]
set access [instance {u_reg_bridge.access_q$_SDFF_PP0_}]
set access_write [instance {u_reg_bridge.access_write_q$_DFFE_PP_}]
set access_data_1 [instance {u_reg_bridge.access_data_q[1]$_DFFE_PP_}]
set reset [instance {u_core_reset_sync.region_q[10]$_DFF_P_}]

set control_0_set [expect_master [driver [pin_net $control_0 D]] AND2*]
set control_0_mux [expect_master [driver [pin_net $control_0_set B]] AO332*]
set write_global [pin_net $control_0_mux B3]
set control_0_q [pin_net [expect_master [driver [pin_net $control_0_mux A1]] INV*] Y]
set control_0_read ""
foreach iterm [$control_0_q getITerms] {
    set inst [$iterm getInst]
    if {[string match AO33x* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A3"} {
        set control_0_read $inst
    }
}
if {$control_0_read eq ""} {
    error "eco2: no AO33 reads clock_gate_off"
}
set global_block [pin_net $control_0_read A1]
set slot_0 [pin_net $control_0_read A2]
if {[lsearch -exact [lmap iterm [[driver $write_global] getITerms] { $iterm getNet }] $global_block] < 0} {
    error "eco2: the write of CONTROL does not take global_block"
}

set not_reset [pin_net $reset QN]
set not_access [pin_net $access QN]
set not_write [pin_net $access_write QN]
set not_data_1 [pin_net $access_data_1 QN]
set read_data_1_next [pin_net $read_data_1 D]
set ect_4_next [pin_net $ect_4 D]
expect_master [driver $ect_4_next] INV*
if {[pin_net [driver $ect_4_next] A] ne [pin_net $ect_3 QN]} {
    error "eco2: e4_ect does not take e3_ect through one inverter"
}

# SPARES
# A spare counts as used by the rule of the spare finder. Each group of the change takes its cells from the nearest
# cluster that still has all of them, and a flop must be on the given regional gate's branch.
proc clock_gate_of {net} {
    while {1} {
        set inst [driver $net]
        if {[regexp {^(u_cg_\w+)\.} [$inst getName] -> gate]} { return $gate }
        set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        if {$input eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            error "eco2: the clock net [$net getName] reaches [$inst getName] before a regional gate"
        }
        set net [$input getNet]
    }
}

set taken {}
proc take_spares {point kinds gate} {
    set clusters {}
    foreach inst [$::block getInsts] {
        if {![regexp {^(spare_r\d+_c\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> prefix kind]} continue
        dict lappend clusters $prefix $inst
    }
    lassign $point x y
    set order {}
    dict for {prefix insts} $clusters {
        lassign [centroid $insts] cx cy
        lappend order [list [expr {abs($cx - $x) + abs($cy - $y)}] $prefix]
    }
    foreach entry [lsort -real -index 0 $order] {
        set prefix [lindex $entry 1]
        set free [lmap inst [dict get $clusters $prefix] {
            expr {[lsearch -exact $::taken $inst] < 0 && ![used $inst $prefix] ? $inst : [continue]}
        }]
        set chosen {}
        foreach kind $kinds {
            set found ""
            foreach inst $free {
                if {[lsearch -exact $chosen $inst] >= 0 || ![regexp "^${prefix}_${kind}_\\d+\$" [$inst getName]]} continue
                if {$kind eq "flop" && [clock_gate_of [[$inst findITerm CLK] getNet]] ne $gate} continue
                set found $inst
                break
            }
            if {$found eq ""} break
            lappend chosen $found
        }
        if {[llength $chosen] == [llength $kinds]} {
            lappend ::taken {*}$chosen
            puts [format "eco2: cluster %s at %.1f um from the group's point gives %s" $prefix \
                [expr {[lindex $entry 0] / $::micron}] [join $kinds {, }]]
            return $chosen
        }
    }
    error "eco2: no cluster has unused $kinds"
}

# SPARE GROUPS
# Each group of the change takes its cells from the nearest cluster that still has all of them, with the register
# on the gated branch of the queue manager's registers. The state and read-back groups sit among the register
# bridge's flops, whose nets they read; the decision's AND2 sits between e3_ect's inverter and e4_ect.
set read_or [expect_master [driver $read_data_1_next] OR*]
set state_point [centroid [list [driver $write_global] [driver $slot_0] $access_data_1 $reset]]
set select_point [centroid [list [driver $global_block] $access $access_write $read_or]]
set decision_point [centroid [list [driver $ect_4_next] $ect_4]]
set qm_gate [clock_gate_of [pin_net $control_0 CLK]]

set state [take_spares $state_point {nor2 or2 ao22 nor2 flop} $qm_gate]
set select [take_spares $select_point {nand2 nand2 nor2 nor2} ""]
set read_back [lindex [take_spares [centre $read_or] {ao22} ""] 0]
set ect_cut [lindex [take_spares $decision_point {and2} ""] 0]
lassign $state write_enable write_enable_n hold_mux next_state ecn_off
lassign $select read_valid_n control_read_n read_valid control_read
set spares [concat $state $select $read_back $ect_cut]

set rst [lowest [complements $not_reset] [centre $next_state]]
set access_valid [lowest [complements $not_access] [centre $read_valid_n]]
set write_global_n [lowest [complements $write_global] [centre $write_enable]]
set slot_0_n [lowest [complements $slot_0] [centre $write_enable]]
set slot_0_read [lowest [copies $slot_0] [centre $control_read_n]]

# CHANGED PATHS ON THE RELEASED LAYOUT
# The plan takes only cones whose endpoints keep 100 ps of setup at SS. The released layout's extraction is read for
# the figures before the change.
set reach_slack 100
set change_top 4
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}

# Bit 1 of the read data is the OR of its terms. The read of ecn_off joins the term with the most setup to spare
# among those that keep the plan's 100 ps and whose wire stays within the change's layers, so that the other terms
# keep their timing and the cut changes few masks.
set read_term ""
foreach iterm [$read_or getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[$read_or getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property [lindex [find_timing_paths -through $pin -path_delay max -corner slow] 0] slack]
    set top [top_level [$iterm getNet]]
    puts [format "eco2: read data bit 1, term %s %.1f ps, wire up to level %d" [[$iterm getMTerm] getName] $slack $top]
    if {$slack < $reach_slack || $top > $change_top} continue
    if {$read_term eq "" || $slack > [lindex $read_term 1]} {
        set read_term [list [[$iterm getMTerm] getName] $slack]
    }
}
if {$read_term eq ""} {
    error "eco2: no term of read data bit 1 has $reach_slack ps and a wire within the change's layers"
}
set read_term_pin [lindex $read_term 0]
set read_term_net [pin_net $read_or $read_term_pin]

set tapped [list $write_global_n $slot_0_n $slot_0_read $not_data_1 $rst $global_block $access_valid $not_write \
    $read_term_net [pin_net [driver $ect_4_next] Y]]
foreach net $tapped {
    set path [lindex [find_timing_paths -through [get_nets [$net getName]] -path_delay max -corner slow] 0]
    if {$path eq ""} {
        error "eco2: no timed path through [$net getName]"
    }
    set slack [get_property $path slack]
    puts [format "eco2: before, worst setup through %s %.1f ps at SS (%s)" [$net getName] $slack \
        [get_full_name [get_property $path endpoint]]]
    if {$slack < $reach_slack} {
        error "eco2: [$net getName] has [format %.1f $slack] ps of setup at SS, under the plan's $reach_slack ps"
    }
}

# REWIRING
# The spares leave their tie nets and dont_touch for the new nets. Each new net is named after its signal.
global_route -start_incremental
set changed {}
set cut {}
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    lappend ::changed $net
    return $net
}
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch false
        if {[lsearch -exact $::changed $old] < 0} { lappend ::changed $old }
        if {[lsearch -exact $::cut $old] < 0} { lappend ::cut $old }
        $iterm disconnect
    }
    $iterm connect $net
    if {[lsearch -exact $::changed $net] < 0} { lappend ::changed $net }
}
foreach inst $spares {
    $inst setDoNotTouch false
    puts "eco2: [$inst getName] ([[$inst getMaster] getName]) at [format {(%.2f, %.2f)} {*}[lmap v [centre $inst] { expr {$v / $micron} }]]"
}

# The register: ecn_off is the flop's complement output, and its next state is not reset and (write of CONTROL ?
# access_data[1] : ecn_off).
set ecn_off_n [pin_net $ecn_off QN]
set write_enable_net [new_net eco2_control_write]
set write_enable_n_net [new_net eco2_control_write_n]
set hold_mux_net [new_net eco2_ecn_off_next_n]
set next_state_net [new_net eco2_ecn_off_next]
rewire $write_enable A $write_global_n
rewire $write_enable B $slot_0_n
rewire $write_enable Y $write_enable_net
rewire $write_enable_n A $write_global_n
rewire $write_enable_n B $slot_0_n
rewire $write_enable_n Y $write_enable_n_net
rewire $hold_mux A1 $write_enable_net
rewire $hold_mux A2 $not_data_1
rewire $hold_mux B1 $write_enable_n_net
rewire $hold_mux B2 $ecn_off_n
rewire $hold_mux Y $hold_mux_net
rewire $next_state A $rst
rewire $next_state B $hold_mux_net
rewire $next_state Y $next_state_net
rewire $ecn_off D $next_state_net

# Read-back: bit 1 of the read data also takes a read of CONTROL (access, no write, no reset) while ecn_off is set.
# The AO22's second pair keeps its high tie.
set read_valid_n_net [new_net eco2_read_valid_n]
set read_valid_net [new_net eco2_read_valid]
set control_read_n_net [new_net eco2_control_select_n]
set control_read_net [new_net eco2_control_ecn_off]
set read_back_net [new_net eco2_read_data_1_term]
rewire $read_valid_n A $access_valid
rewire $read_valid_n B $not_write
rewire $read_valid_n Y $read_valid_n_net
rewire $read_valid A $read_valid_n_net
rewire $read_valid B $rst
rewire $read_valid Y $read_valid_net
rewire $control_read_n A $global_block
rewire $control_read_n B $slot_0_read
rewire $control_read_n Y $control_read_n_net
rewire $control_read A $control_read_n_net
rewire $control_read B $ecn_off_n
rewire $control_read Y $control_read_net
rewire $read_back A1 $read_valid_net
rewire $read_back A2 $control_read_net
rewire $read_back B1 $read_term_net
rewire $read_back Y $read_back_net
rewire $read_or $read_term_pin $read_back_net

# Decision: e4_ect takes e3_ect and not ecn_off.
set ect_net [new_net eco2_ect]
rewire $ect_cut A [pin_net [driver $ect_4_next] Y]
rewire $ect_cut B $ecn_off_n
rewire $ect_cut Y $ect_net
rewire $ect_4 D $ect_net

# ROUTING
# A net that lost a pin loses its wire, and the router routes it again with the new nets. A net that only gained
# pins keeps its wire, and the router adds the branches. Every net of the change keeps to M2 up to the change's top
# layer, or up to the top of the wire that it keeps.
foreach net $cut {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set tech [$block getTech]
foreach net $changed {
    set top [[$tech findRoutingLayer [expr {max($change_top, [top_level $net])}]] getName]
    set_net_routing -layers [[$tech findRoutingLayer 2] getName]-$top [$net getName]
}
set names [lsort [lmap net $changed { $net getName }]]
puts "eco2: [llength $changed] nets rewired: $names"
puts "eco2: [llength $cut] nets lost a pin and are routed again: [lsort [lmap net $cut { $net getName }]]"
set list [open $out/eco2_nets.txt w]
puts $list [join $names \n]
close $list
global_route -end_incremental
detailed_route -output_drc $out/6_eco2_drc.rpt -droute_end_iter $route_iterations -verbose 1
foreach net $changed {
    $net setDoNotTouch [string match spare_* [$net getName]]
}

# DATABASE, DEF AND NETLIST
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_R] $out/6_final.v

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# PATHS THROUGH THE CHANGE
# No repair runs, since any would add or resize cells: the stage stops if a path through the rewired spares fails at
# either corner.
set eco_pins {}
foreach inst $spares {
    lappend eco_pins [get_pins [$inst getName]/[expr {[[$inst getMaster] isSequential] ? "QN" : "Y"}]]
}
foreach corner {slow fast} {
    foreach delay {max min} {
        report_checks -corner $corner -path_delay $delay -through $eco_pins -format full_clock_expanded
        set path [lindex [find_timing_paths -corner $corner -path_delay $delay -through $eco_pins] 0]
        set slack [get_property $path slack]
        puts [format "eco2: worst %s slack through the rewired spares at %s %.1f ps" $delay $corner $slack]
        if {$slack < 0} {
            error "eco2: a path through the rewired spares fails $delay timing at $corner"
        }
    }
}

# GDS
# The SRAM macros have no drawn layout, so their cells stay empty in the stream.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64} {
    lappend lefs $platform/lef/$macro.lef
}
set cells [lmap vt {R L SL} { file join $platform gds asap7sc7p5t_28_${vt}_220121a.gds }]
puts [exec python3 flow/gds_merge.py $platform/KLayout/asap7.lyt $out/6_final.def [join $lefs ,] [join $cells ,] \
    {fake.*} $out/6_final.gds 2>@1]
