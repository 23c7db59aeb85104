source flow/top/libraries.tcl
read_db $out/2_pins.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under the cells, M5 straps where there are rows, and the mesh on M8 and
# M9 over the whole die. Signals keep M1 to M7; M8 and M9 carry power alone.
# The M8 and M9 pitch puts a strap of each rail in every 12 um channel, so the row pieces
# there reach the mesh; the block's supply pins are the M9 straps. M9 carries the bumps'
# current across the die at twice M8's density: with both at 10.8 um, sign-off read 3.5 %
# of static drop at the tile pins (top-route-2). M9 has no vias below M8 to make room for,
# so the denser straps cost no signal track.
set rail_pitch 0.54
set strap_pitch 5.4
set mesh_width 1.6
set mesh_pitch 10.8
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set top_mesh_pitch 5.4
set top_mesh_spacing [expr {$top_mesh_pitch / 2 - $mesh_width}]
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $top_mesh_spacing -pitch $top_mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The kit's V6 spacing needs the cut pitch widened in stacks through M6 and M7, and the
# M8 to M9 arrays need it for the GDS's wires. A full stack under a 1.6 um M8 strap takes
# 20 cuts a level and leaves M6 pads 1.6 um tall, where the deck allows 0.64 um (M6.W.2),
# and its 21 V7 cuts overrun the M7 pad at both ends (V7.M7.EN.1). Eight rows give 0.60 um
# pads, and V6 and V7 the same rows, so M7 encloses every V7 cut.
set stack_rows 8
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILE GRID
# Each tile's M5 supply pins join the M8 straps that cross it.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells cpr_tile -halo {2 2 2 2}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows

pdngen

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

write_db $out/3_pdn.odb
