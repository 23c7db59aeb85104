source flow/top/libraries.tcl
read_db $out/2_pins.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under the cells, M5 straps where there are rows, and the mesh on M8 and
# M9 over the whole die. Signals keep M1 to M7; M8 and M9 carry power alone, and the
# block's supply pins are the M9 straps.
# M9 (vertical) carries the bumps' current along the die, 1.6 um of each rail in every
# 5.4 um. M8 (horizontal) spreads it across to the M5 straps and the tiles' M5 pins, and
# the M5 to M8 stacks are where it comes down. Static drop at the tile pins was mostly
# along the 0.12 um M5 pins between stacks: with M8 at 1.6 um every 10.8 um the stacks on
# a pin stood 10.8 um apart and sign-off read 3.56 % (top-route-6, 2.5 of the 3.6 points
# on M5). M8 at 0.6 um every 2.7 um puts a stack on each M5 pin or strap every 2.7 um, four
# times as many, with a little more M8 than before (22 % of the die each rail against 15 %):
# 1.66 % and 1.88 % (top-ir-3). 0.6 um is also the 8-row stack that the deck allows below.
set rail_pitch 0.54
set strap_pitch 5.4
# M8 width and pitch of each rail; TOP_M8_WIDTH_UM and TOP_M8_PITCH_UM override them for
# a trial build.
set mesh_width 0.6
set mesh_pitch 2.7
if {[info exists ::env(TOP_M8_WIDTH_UM)]} { set mesh_width $::env(TOP_M8_WIDTH_UM) }
if {[info exists ::env(TOP_M8_PITCH_UM)]} { set mesh_pitch $::env(TOP_M8_PITCH_UM) }
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set top_mesh_width 1.6
set top_mesh_pitch 5.4
set top_mesh_spacing [expr {$top_mesh_pitch / 2 - $top_mesh_width}]
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $top_mesh_width -spacing $top_mesh_spacing -pitch $top_mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The kit's V6 spacing needs the cut pitch widened in stacks through M6 and M7, and the
# M8 to M9 arrays need it for the GDS's wires. A full stack under a 1.6 um M8 strap took
# 20 cuts a level and left M6 pads 1.6 um tall, where the deck allows 0.64 um (M6.W.2),
# and its 21 V7 cuts overran the M7 pad at both ends (V7.M7.EN.1). Eight rows give 0.60 um
# pads, and V6 and V7 the same rows, so M7 encloses every V7 cut (the deck found neither
# rule broken on top-route-6).
set stack_rows 8
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILE GRID
# Each tile's M5 supply pins join the M8 straps that cross it.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells cpr_tile -halo {2 2 2 2}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows

pdngen

# CORE STRAPS OFF THE TILES
# The generator lets some core M5 straps of the channels run on into a tile, up to the next
# M8 strap of their rail inside it, although the tile routes its own signals on M5. Each core
# M5 strap is cut back to the tile's halo, with the stacks and pads on the part cut away;
# the channel's own M8 straps still join it. tile_keepout is that halo.
set tile_keepout 2.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep [expr {round($tile_keepout * $dbu)}]
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cpr_tile"} {
        set box [$inst getBBox]
        lappend tile_boxes [list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
            [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]]
    }
}
set cut_straps 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        # Parts of core M5 straps that lie over a tile, and the strap pieces kept
        set cut_parts {}
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
                continue
            }
            set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
            if {$y1 - $y0 <= $x1 - $x0} {
                continue
            }
            # The strap's pieces outside every tile, and the parts over one
            set keep_parts [list [list $y0 $y1]]
            foreach tile $tile_boxes {
                lassign $tile tx0 ty0 tx1 ty1
                if {$x1 <= $tx0 || $x0 >= $tx1} {
                    continue
                }
                set pieces {}
                foreach piece $keep_parts {
                    lassign $piece py0 py1
                    if {$py1 <= $ty0 || $py0 >= $ty1} {
                        lappend pieces $piece
                        continue
                    }
                    lappend cut_parts [list $x0 [expr {max($py0, $ty0)}] $x1 [expr {min($py1, $ty1)}]]
                    if {$py0 < $ty0} {
                        lappend pieces [list $py0 $ty0]
                    }
                    if {$py1 > $ty1} {
                        lappend pieces [list $ty1 $py1]
                    }
                }
                set keep_parts $pieces
            }
            if {$keep_parts eq [list [list $y0 $y1]]} {
                continue
            }
            set layer [$box getTechLayer]
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            incr cut_straps
            foreach piece $keep_parts {
                odb::dbSBox_create $swire $layer $x0 [lindex $piece 0] $x1 [lindex $piece 1] $shape
            }
        }
        # Stacks and pads that stood on the parts cut away, also where a strap's end stopped
        # under one
        foreach box [$swire getWires] {
            set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
            if {![$box isVia] && [lsearch {M6 M7} [[$box getTechLayer] getName]] < 0} {
                continue
            }
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                if {[lsearch {M5 M6 M7} [[$via getBottomLayer] getName]] < 0} {
                    continue
                }
            }
            foreach part $cut_parts {
                lassign $part px0 py0 px1 py1
                if {$x0 >= $px0 && $x1 <= $px1 && $y1 > $py0 && $y0 < $py1} {
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
    }
}
puts "core M5 straps cut back from the tiles: $cut_straps"

# CHECKS
# Every tile and every row must reach the mesh.
check_power_grid -net VDD
check_power_grid -net VSS

# Every rail must also join M2 along its whole row: check_power_grid counts a rail as
# connected when it reaches the mesh along M1 through another row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rail_vias {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[[$via getBottomLayer] getName] eq "M1"} {
                lappend rail_vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
# A via array stops a few nanometres inside its rail's ends; a site's width is allowed.
set rail_slack [expr {round(0.054 * $dbu)}]
set bare_rails 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach rail_y [list [$row_box yMin] [$row_box yMax]] {
        set covered {}
        foreach via $rail_vias {
            lassign $via x0 y0 x1 y1
            if {$y0 <= $rail_y && $rail_y <= $y1 && $x1 > [$row_box xMin] && $x0 < [$row_box xMax]} {
                lappend covered [list $x0 $x1]
            }
        }
        set reach [$row_box xMin]
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span x0 x1
            if {$x0 > $reach + $rail_slack} {
                break
            }
            set reach [expr {max($reach, $x1)}]
        }
        if {$reach + $rail_slack < [$row_box xMax]} {
            incr bare_rails
            if {$bare_rails <= 5} {
                puts [format "rail at y %.3f um of row %s has no M1 to M2 via from x %.3f um" \
                    [expr {$rail_y / double($dbu)}] [$row getName] [expr {$reach / double($dbu)}]]
            }
        }
    }
}
if {$bare_rails > 0} {
    error "$bare_rails row rails are not joined to M2 along their whole length"
}

# PORT MARGIN ROWS
# Their rails stay; the rows go until the port stage makes them again with their taps, so
# that global placement sees the rows of release 1.0 (flow/top/port_rows.tcl).
source flow/top/port_rows.tcl
puts "port margin rows: [remove_port_rows] taken away after their rails were laid"

write_db $out/3_pdn.odb
