# SCAN FLOPS
# Each plain flop becomes the scan flop of the same drive, keeping its name, place and nets. SE joins scan_en at
# once; SI is stitched by location after the first global placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    foreach {plain scan} $scan_flop_masters {
        if {![string match ${plain}_* $name]} continue
        set twin [$db findMaster [string map [list $plain $scan] $name]]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $inst_name]
        dict for {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $scan_enable
        incr swapped
    }
}
global_connect
puts "scan: $swapped flops swapped for scan flops"
