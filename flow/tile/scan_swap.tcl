source flow/tile/setup.tcl

read_db $build/floorplan.odb
tile_settings

# SCAN SWAP
# Each DFFHQN becomes the muxed-D SDFH of the same drive and flavour. SDFH has only QN,
# like DFFHQN, so the data path keeps its polarity. The cells are not placed yet. SI stays
# open until the chains are stitched after the first global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    error "scan_swap: the port scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan twin for $master_name"
    }
    # The twin has two pins more, so the flop is made anew under its own name.
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en_net
    incr swapped
}

# Any other sequential cell would stay off the chains.
set unscanned {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
        lappend unscanned "[$inst getName] ($master_name)"
    }
}
if {[llength $unscanned] > 0} {
    error "scan_swap: registers without a scan twin: [lrange $unscanned 0 9]"
}
puts "scan_swap: $swapped flops swapped to scan flops"

write_db $build/scan_swap.odb
write_def $build/scan_swap.def
