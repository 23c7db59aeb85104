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
# placement: TOP_GPLACE_START lists the place of every movable cell of 1.0's globally placed
# top (scripts/placement_export.tcl on the 1.0 rebuild, make base-1.0). The netlist up to
# here is 1.0's synthesized netlist with the same port buffers, so every cell finds its
# place; the buffers that 1.0's timing-driven placement added on the way (rebuffer*) are not
# in it, and the placement stage's repairs buffer those nets again. The scan chains, stitched
# by location, then come out in 1.0's order with 1.0's short links. The placer run afresh
# (TOP_GPLACE_START empty, as for a new plan) placed the cells elsewhere with the 1.1 tile's
# views: 1.0's chain order then measured 9.1 um a link against 3.4, and global routing
# overflowed. The spine is mostly empty, so the placer's low target keeps each unit close to
# its region and tiles.
set placement_density 0.55
set placement_start $::env(TOP_GPLACE_START)
if {$placement_start eq ""} {
    global_placement -timing_driven -routability_driven -density $placement_density
} else {
    set block [ord::get_db_block]
    set placed [dict create]
    set placement_buffers 0
    set handle [open $placement_start]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line]} {
            continue
        }
        lassign [split $line " "] x y orient name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            if {[regexp {^rebuffer\d+$} $name]} {
                incr placement_buffers
                continue
            }
            error "placement start: $name is not in the design"
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed $name 1
    }
    close $handle
    # 1.0's placement also took out a few cells of the netlist (buffers and ties that its
    # timing-driven repair replaced). Each such cell goes to the mean place of the placed
    # cells that share a net with it; the placement stage legalises it.
    set unplaced {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [dict exists $placed [$inst getName]]} {
            continue
        }
        lappend unplaced $inst
    }
    set placed_by_neighbours 0
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            foreach bterm [$net getBTerms] {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs] == 0} {
            error "placement start: [$inst getName] has no place in $placement_start and no placed neighbour"
        }
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
        incr placed_by_neighbours
        if {$placed_by_neighbours <= 10} {
            puts "placement start: [$inst getName] ([[$inst getMaster] getName]) placed beside its neighbours"
        }
    }
    puts "placement start: [dict size $placed] cells placed as in $placement_start,\
        $placed_by_neighbours beside their neighbours; $placement_buffers of its placement buffers left out"
}

write_db $out/4_gplace.odb
