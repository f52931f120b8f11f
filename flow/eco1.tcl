source flow/kit.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# NETS OF THE RELEASED NETLIST
# Each port named below drives exactly one port buffer in release 1.0. The patch point is the buffered
# ahb_hsize[1], which the RTL reads only in the slave's legal term.
proc port_buffer_output {block port} {
    set net [[$block findBTerm $port] getNet]
    set sinks [$net getITerms]
    if {[llength $sinks] != 1} {
        error "eco1: $port has [llength $sinks] sinks, expected its port buffer alone"
    }
    set buffer [[lindex $sinks 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "eco1: $port drives [[$buffer getMaster] getName], expected a buffer"
    }
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list $buffer [$iterm getNet]]
        }
    }
    error "eco1: the buffer of $port has no output net"
}
lassign [port_buffer_output $block {ahb_hsize[1]}] size_buffer size_net
lassign [port_buffer_output $block ahb_hwrite] write_buffer write_net
set privileged_port [$block findBTerm {ahb_hprot[1]}]
set privileged_port_net [$privileged_port getNet]
if {[llength [$privileged_port_net getITerms]] != 0} {
    error "eco1: ahb_hprot\[1\] already has a load"
}
set size_loads {}
foreach iterm [$size_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend size_loads $iterm
    }
}
puts "eco1: ahb_hsize\[1\] buffer [$size_buffer getName] drives [$size_net getName] with [llength $size_loads] loads"
puts "eco1: ahb_hwrite buffer [$write_buffer getName] drives [$write_net getName]"

# NEW CELLS
# The size bit is kept only for privileged accesses or reads, so that a user write fails the legal term.
global_route -start_incremental
set new_cells {}
proc add_cell {block name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    lappend ::new_cells $inst
    return $inst
}
proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}
set privileged_net [odb::dbNet_create $block eco1_privileged]
set write_low_net [odb::dbNet_create $block eco1_write_low]
set size_kept_net [odb::dbNet_create $block eco1_size_kept]

set privileged_buffer [add_cell $block eco1_privileged_buffer [[$size_buffer getMaster] getName]]
connect $privileged_buffer A $privileged_port_net
connect $privileged_buffer Y $privileged_net

set write_inverter [add_cell $block eco1_write_inverter INVx1_ASAP7_75t_R]
connect $write_inverter A $write_net
connect $write_inverter Y $write_low_net

set refusal_gate [add_cell $block eco1_refusal_gate OA21x2_ASAP7_75t_R]
connect $refusal_gate A1 $privileged_net
connect $refusal_gate A2 $write_low_net
connect $refusal_gate B $size_net
connect $refusal_gate Y $size_kept_net
foreach iterm $size_loads {
    $iterm disconnect
    $iterm connect $size_kept_net
}

# PLACEMENT
# Fill comes out, every released cell is locked, and the new cells are legalised from their seeds: the port
# buffer beside its pin, the gates beside the loads of the size bit.
remove_fillers
set released {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        lappend released $inst
        $inst setPlacementStatus LOCKED
    }
}
set pin_box [$privileged_port getBBox]
set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set port_y [expr {[[$block getCoreArea] yMax] - 1000}]
$privileged_buffer setLocation $port_x $port_y
lassign [[lindex $size_loads 0] getAvgXY] found load_x load_y
$write_inverter setLocation $load_x $load_y
$refusal_gate setLocation $load_x $load_y
foreach inst $new_cells {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $released {
    $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
    puts "eco1: placed [$inst getName] ([[$inst getMaster] getName]) at [$inst getLocation]"
}
# The floorplan check reads the placement without fill.
write_def $out/6_eco1_placed.def
filler_placement $filler_cells
global_connect
check_placement

# ROUTING
# Only the nets whose pins changed lose their wires, and the router adds the new ones.
foreach net [list $size_net $write_net $privileged_port_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $out/6_eco1_drc.rpt -droute_end_iter $route_iterations -verbose 1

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
report_design_area

# PATHS THROUGH THE NEW CELLS
# No repair runs, since one could resize or move released cells: the stage stops if a path through the new
# cells fails at either corner.
set eco_pins [get_pins {eco1_*/Y}]
foreach corner {slow fast} {
    foreach delay {max min} {
        report_checks -corner $corner -path_delay $delay -through $eco_pins -format full_clock_expanded
        set path [lindex [find_timing_paths -corner $corner -path_delay $delay -through $eco_pins] 0]
        set slack [get_property $path slack]
        puts "eco1: worst $delay slack through the new cells at $corner [format %.1f $slack] ps"
        if {$slack < 0} {
            error "eco1: a path through the new cells fails $delay timing at $corner"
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
