# PORT MARGIN ROWS
# Rows in the west and east margins beside the symbol pins, for the port buffers that stand
# at those pins. They are shorter than the tap stage's shortest row, so they are made after
# it, and each takes a tap at either end when asked: every site is then within 8.4 um of a
# tap, inside the kit's 30 um rule. Each row stops halo short of the tiles, as the tap
# stage's halo keeps the other rows, and copies the height and orientation of the spine's
# row at the same height, so that it lies on the grid's rails. Sourced by the floorplan
# stage (rows alone, for the power grid) and the port stage (rows and taps).
proc make_port_rows {port_margins halo with_taps} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
    set tap_width [$tap_master getWidth]
    set spine_rows [dict create]
    foreach row [$block getRows] {
        if {[string match PORT_ROW_* [$row getName]]} {
            error "port rows: [$row getName] exists already"
        }
        set row_box [$row getBBox]
        dict set spine_rows [$row_box yMin] [list [$row getSite] [$row getOrient] [$row_box yMax]]
    }
    set port_rows 0
    dict for {side box} $port_margins {
        lassign $box x0 y0 x1 y1
        if {$side eq "west"} {
            set x1 [expr {$x1 - $halo}]
        } else {
            set x0 [expr {$x0 + $halo}]
        }
        foreach row_y0 [lsort -integer [dict keys $spine_rows]] {
            lassign [dict get $spine_rows $row_y0] site orient row_y1
            if {$row_y0 < round($y0 * $dbu) || $row_y1 > round($y1 * $dbu)} {
                continue
            }
            set site_width [$site getWidth]
            set row_x0 [expr {int(ceil(round($x0 * $dbu) / double($site_width))) * $site_width}]
            set sites [expr {(round($x1 * $dbu) - $row_x0) / $site_width}]
            set name PORT_ROW_${side}_$port_rows
            odb::dbRow_create $block $name $site $row_x0 $row_y0 $orient HORIZONTAL $sites $site_width
            incr port_rows
            if {!$with_taps} {
                continue
            }
            set row_x1 [expr {$row_x0 + $sites * $site_width}]
            foreach {end x tap_orient} [list Left $row_x0 $orient Right [expr {$row_x1 - $tap_width}] \
                    [expr {$orient eq "R0" ? "MY" : "R180"}]] {
                set tap [odb::dbInst_create $block $tap_master PHY_EDGE_${name}_$end]
                $tap setOrient $tap_orient
                $tap setLocation $x $row_y0
                $tap setPlacementStatus FIRM
                $tap setSourceType DIST
            }
        }
    }
    puts "port margin rows: $port_rows[expr {$with_taps ? ", each with a tap at either end" : ", no taps"}]"
    if {$port_rows == 0} {
        error "no row was made in the port margins"
    }
    return $port_rows
}

# Takes the port margin rows away again.
proc remove_port_rows {} {
    set removed 0
    foreach row [[ord::get_db_block] getRows] {
        if {[string match PORT_ROW_* [$row getName]]} {
            odb::dbRow_destroy $row
            incr removed
        }
    }
    return $removed
}
