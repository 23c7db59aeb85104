# SPARE CELLS
# Sourced by the placement stage of each level. Spare cells stand ready for a later
# metal-only change: gates of the kinds that the control, status and slip-detector logic
# uses, inverters and buffers, AND-OR cells that make a 2:1 multiplexer with one of the
# inverters (the kit has no multiplexer cell), and a flop. They come in clusters, each with
# its own tie cell: every spare input is tied low through it, the flop's clock pin too, and
# every output is left open. The gates and the tie cell are dont_touch, so no repair sizes,
# moves into use or removes them; the tie net is dont_touch too, so no repair buffers or
# splits it. The flop is left free, since the tree builder stops on a dont_touch flop.
# The flop's clock pin is tied, not on the clock: twelve flops on the tile's root clock net
# made the tree builder add a level there, and every register of the tile then saw its clock
# 15 ps later (the 1.1 tile's first build). A metal-only change that takes a spare flop moves
# its clock pin from the tie net to the nearest leaf net of the clock branch that its new
# function needs (a clock gate's output, or a leaf buffer of the ungated branch); one more
# flop pin on a leaf moves that leaf's arrival by well under a picosecond. All names start
# with spare_.

# One cluster, as master and count; the specification gives the reason for each.
set spare_cluster {
    INVx2_ASAP7_75t_L 2
    BUFx2_ASAP7_75t_L 1
    BUFx4_ASAP7_75t_L 1
    NAND2x1_ASAP7_75t_L 1
    NOR2x1_ASAP7_75t_L 2
    AND2x2_ASAP7_75t_L 1
    OR2x2_ASAP7_75t_L 1
    XOR2x1_ASAP7_75t_L 1
    XNOR2x1_ASAP7_75t_L 1
    AO21x1_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L 1
    DFFHQNx1_ASAP7_75t_L 1
}

# Places one cluster at each point, {x y} in um. The cells start at the point and the next
# detailed placement legalises them around it. A cluster with with_flop 0 leaves the flop
# out, for points far from the level's registers.
proc insert_spares {points {with_flop 1}} {
    global spare_cluster
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
    set cells 0
    set area 0.0
    global spare_next
    if {![info exists spare_next]} {
        set spare_next 0
    }
    set cluster 0
    foreach point $points {
        lassign $point x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set prefix spare_$spare_next
        incr spare_next
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
        set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
        [$tie findITerm L] connect $tie_net
        set members [list $tie]
        foreach {master_name count} $spare_cluster {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no master $master_name"
            }
            set kind [string tolower [string map {_ASAP7_75t_L ""} $master_name]]
            if {!$with_flop && [string match DFF* $master_name]} {
                continue
            }
            for {set k 0} {$k < $count} {incr k} {
                set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
                foreach mterm [$master getMTerms] {
                    if {[lsearch -exact {SIGNAL CLOCK} [$mterm getSigType]] < 0 || [$mterm getIoType] ne "INPUT"} {
                        continue
                    }
                    [$inst findITerm [$mterm getName]] connect $tie_net
                }
                lappend members $inst
            }
        }
        $tie_net setDoNotTouch 1
        foreach inst $members {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {![string match DFF* [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
            }
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            incr cells
        }
        incr cluster
    }
    # Supplies of the new cells
    global_connect
    puts [format "spares: %d clusters, %d cells (tie cells included), %.2f um2" $cluster $cells $area]
    return $cells
}
