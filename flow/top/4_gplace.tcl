source flow/top/libraries.tcl
read_db $out/3_pdn.odb
read_sdc constraints/cpr_top.func.sdc
source $platform/setRC.tcl

# ROUTING LAYERS
# Signals route on M2 to M7, with M1 for cell pins only; M8 and M9 belong to the mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# VT CHOICE
# LVT is the base; SLVT is freed only for setup repair after placement.
set fast_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $fast_cells

# PORT BUFFERS
# Every switching input and output gets a buffer of its own, as strong as the driver that
# the constraints assume outside. With rows only in the spine, it stands at the spine's edge.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# GLOBAL PLACEMENT
# Release 1.1 is a base-layer revision of release 1.0 and starts from 1.0's global
# placement. TOP_GPLACE_START (scripts/placement_export.tcl on the 1.0 rebuild, make
# base-1.0) lists 1.0's globally placed top: its cells, their pins' nets and their places.
# The netlist up to here is 1.0's synthesized netlist with the same port buffers; the stage
# makes it 1.0's globally placed netlist, adding the buffers that 1.0's timing-driven
# placement put in (rebuffer*) and taking out the few it removed, and places every cell as
# 1.0 did. The scan chains, stitched by location, then come out in 1.0's order with 1.0's
# short links. Two other starts were tried on the way to release 1.1. The placer run afresh
# (TOP_GPLACE_START empty, as for a new plan) placed the cells elsewhere with the 1.1 tile's
# views: 1.0's chain order then measured 9.1 um a link against 3.4, and global routing
# overflowed. 1.0's places without 1.0's placement buffers left the routed top's setup at
# +10.5 ps in the flow's report, against +43.4 ps for 1.0. The spine is mostly empty, so the
# placer's low target keeps each unit close to its region and tiles.
set placement_density 0.55
set placement_start $::env(TOP_GPLACE_START)
if {$placement_start eq ""} {
    global_placement -timing_driven -routability_driven -density $placement_density
} else {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set start_cells [dict create]
    set start_pins {}
    set start_ports {}
    set start_places {}
    set handle [open $placement_start]
    while {[gets $handle line] >= 0} {
        set fields [split $line " "]
        switch -- [lindex $fields 0] {
            I { dict set start_cells [lindex $fields 1] [lindex $fields 2] }
            C { lappend start_pins [lrange $fields 1 3] }
            B { lappend start_ports [lrange $fields 1 2] }
            P { lappend start_places [lrange $fields 1 4] }
            "#" {}
            default { error "placement start: line not understood: $line" }
        }
    }
    close $handle

    # Cells: the start's cells that are missing are made, the ones it lacks are taken out,
    # and the ones it sized otherwise take its size.
    set added 0
    set resized 0
    dict for {name master_name} $start_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "placement start: no master $master_name for $name"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            odb::dbInst_create $block $master $name
            incr added
        } elseif {[[$inst getMaster] getName] ne $master_name} {
            if {![$inst swapMaster $master]} {
                error "placement start: $name can't take $master_name"
            }
            incr resized
        }
    }
    set removed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
            continue
        }
        if {![dict exists $start_cells [$inst getName]]} {
            lappend removed "[$inst getName] ([[$inst getMaster] getName])"
            odb::dbInst_destroy $inst
        }
    }
    # Pins and ports onto the start's nets, made where missing
    proc start_net {block name} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
        return $net
    }
    set moved 0
    foreach pin $start_pins {
        lassign $pin inst_name pin_name net_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $net_name} {
            if {$net ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect [start_net $block $net_name]
            incr moved
        }
    }
    foreach port $start_ports {
        lassign $port port_name net_name
        set bterm [$block findBTerm $port_name]
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getName] ne $net_name} {
            if {$net ne "NULL"} {
                $bterm disconnect
            }
            $bterm connect [start_net $block $net_name]
            incr moved
        }
    }
    # Nets left with nothing on them go; every other pin must be as in the start.
    set emptied 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            incr emptied
        }
    }
    set connected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                incr connected
            }
        }
    }
    if {$connected != [llength $start_pins]} {
        error "placement start: $connected connected pins against [llength $start_pins] in the start"
    }
    global_connect
    foreach place $start_places {
        lassign $place x y orient name
        set inst [$block findInst $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set unplaced 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            incr unplaced
        }
    }
    if {$unplaced > 0} {
        error "placement start: $unplaced cells have no place"
    }
    puts "placement start: $added cells added, $resized resized and [llength $removed] taken out as in\
        $placement_start, $moved pins and ports moved, $emptied empty nets removed,\
        [llength $start_places] cells placed"
    puts "placement start: taken out: [lrange $removed 0 9]"
}

write_db $out/4_gplace.odb
