source flow/top/libraries.tcl

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $tile_views/cpr_tile.lef

# NETLIST
read_verilog $::env(TOP_NETLIST)
link_design cpr_top

# PLAN
# The spine starts at the planned width; routing demand at global route sets its final width.
set spine_width $::env(TOP_SPINE_UM)
set n_tiles $::env(N_TILES)
exec python3 scripts/floorplan_top.py --lef $tile_views/cpr_tile.lef --tiles $n_tiles \
    --spine $spine_width --tcl $out/floorplan.tcl --json $out/floorplan.json >@ stdout
source $out/floorplan.tcl

# OUTLINE
# The margins are part of the core, so the clock trunk can have rows in the south one.
initialize_floorplan -die_area $floorplan_die -core_area $floorplan_die -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# TILES
set block [ord::get_db_block]
set tiles [get_cells -filter "ref_name == cpr_tile"]
if {[llength $tiles] != $n_tiles} {
    error "found [llength $tiles] cpr_tile instances, expected $n_tiles"
}
set tile_by_index [dict create]
foreach tile $tiles {
    set name [get_full_name $tile]
    if {![regexp {\[(\d+)\]} $name -> index]} {
        error "no tile index in the instance name $name"
    }
    dict set tile_by_index $index $name
}
foreach slot $floorplan_tiles {
    lassign $slot index x y orient
    if {![dict exists $tile_by_index $index]} {
        error "no instance for tile $index"
    }
    set name [dict get $tile_by_index $index]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows stay only in the plan's row areas (the spine and the clock trunk's margin), so the
# channels between tiles and the side margins are plain.
set dbu [$block getDbUnitsPerMicron]
set row_pieces 0
foreach row [$block getRows] {
    set name [$row getName]
    set site [$row getSite]
    set site_width [$site getWidth]
    set orient [$row getOrient]
    set row_box [$row getBBox]
    set row_x0 [$row_box xMin]
    set row_x1 [$row_box xMax]
    set row_y0 [$row_box yMin]
    set row_y1 [$row_box yMax]
    odb::dbRow_destroy $row
    set pieces {}
    foreach area $floorplan_row_areas {
        lassign $area x0 y0 x1 y1
        if {$row_y0 < round($y0 * $dbu) || $row_y1 > round($y1 * $dbu)} {
            continue
        }
        set piece_x0 [expr {max($row_x0, round($x0 * $dbu))}]
        set piece_x0 [expr {$row_x0 + int(ceil(double($piece_x0 - $row_x0) / $site_width)) * $site_width}]
        set sites [expr {(min($row_x1, round($x1 * $dbu)) - $piece_x0) / $site_width}]
        if {$sites > 0} {
            lappend pieces [list $piece_x0 $sites]
        }
    }

    # Pieces that abut (the trunk margin and the spine) become one row. The grid generator
    # joins the rails of two abutting rows to M2 with one via array only, over the first
    # row, and the other row's cells then draw their current along M1 (top-route-5).
    set joined {}
    foreach piece [lsort -integer -index 0 $pieces] {
        lassign $piece piece_x0 sites
        if {[llength $joined] > 0} {
            lassign [lindex $joined end] last_x0 last_sites
            if {$last_x0 + $last_sites * $site_width == $piece_x0} {
                lset joined end [list $last_x0 [expr {$last_sites + $sites}]]
                continue
            }
        }
        lappend joined $piece
    }
    foreach piece $joined {
        lassign $piece piece_x0 sites
        odb::dbRow_create $block ${name}_$row_pieces $site $piece_x0 $row_y0 $orient HORIZONTAL \
            $sites $site_width
        incr row_pieces
    }
}

# Rows keep this far from the tiles, and pieces too short for a tap go. Beside the tiles'
# pin edges the row cutting keeps a wider halo of its own for pin access (about 10 um).
set row_halo 2.0
set shortest_row 20.0
# Taps closer than the kit's 30 um rule, with room for the end caps.
set tap_distance 25
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $row_halo -halo_width_y $row_halo \
    -row_min_width $shortest_row

# PORT MARGIN ROWS
# Rows in the west and east margins beside the symbol pins (flow/top/port_rows.tcl), for
# the port buffers that stand at those pins. Here they are made without taps, only so that
# the power grid stage lays their rails; that stage then takes them away, so that global
# placement and the scan chains are those of release 1.0, and the port stage makes them
# again, with their taps, after the scan chains are stitched.
source flow/top/port_rows.tcl
make_port_rows $floorplan_port_margins $row_halo 0

# CLOCK TRUNK MARGIN
# Global placement leaves the trunk's rows free; the tree and later repairs may use them.
lassign $floorplan_trunk x0 y0 x1 y1
set trunk_blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
$trunk_blockage setSoft

# SCAN FLOPS
# Every flop but the synchronisers' becomes its muxed-D twin, which has the same QN output.
# The kit has no scan flop with an asynchronous reset, and a synchroniser must see nothing
# in front of its first stage, so the flops of cpr_sync2 and cpr_rst_sync stay plain.
# Scan enables join scan_en now; the chains are stitched by location after global placement.
# The swap makes new instances, so it comes before they join their placement regions.
# Synthesis may take a flop of either flavour, and each has its twin in the same flavour: an
# SLVT flop left out of the map stayed plain and on no chain (run signoff-1, the top's flush).
set scan_twins [dict create]
foreach flavour {L SL} {
    foreach size {x1 x2 x3} {
        dict set scan_twins DFFHQN${size}_ASAP7_75t_$flavour SDFH${size}_ASAP7_75t_$flavour
    }
}
set unscanned_patterns {*.first_stage* *.second_stage* u_rst_sync_*}
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set unscanned {}
foreach pattern $unscanned_patterns {
    foreach cell [get_cells -quiet $pattern] {
        dict set unscanned [get_full_name $cell] 1
    }
}
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $unscanned [string map {\\\[ \[ \\\] \]} $name]]} {
        continue
    }
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped swapped, [dict size $unscanned] synchroniser flops left plain"
if {$swapped == 0} {
    error "no flop was swapped for its scan twin"
}
# Every flop left plain must be a listed synchroniser flop.
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|DHL|DLL|ASYNC_DFF|SDFL)} [$master getName]]} {
        continue
    }
    if {![dict exists $unscanned [string map {\\\[ \[ \\\] \]} [$inst getName]]]} {
        puts "plain flop with no scan twin: [$inst getName] ([$master getName])"
        incr plain_flops
    }
}
if {$plain_flops > 0} {
    error "$plain_flops flops are neither swapped for a scan twin nor listed as synchroniser flops"
}

# PLACEMENT REGIONS
# Each unit of the spine is held to its area by instance name: its registers, and the
# logic of their input cones, which the netlist leaves without names of their own. A cell
# that several cones share goes to the first region that claims it, row nodes first.
set unit_regions [dict create]
# Row node k registers tree level 2 of tiles 2k and 2k+1.
for {set node 0} {[dict exists $floorplan_regions node_$node]} {incr node} {
    dict set unit_regions node_$node [list "u_reduce.slot\[*\].level2*_q\[$node\]\[*"]
}
dict set unit_regions centre {u_reduce.slot[*].level4* u_reduce.win* u_perr.* u_loop.* u_nco.* u_derot.*}
dict set unit_regions north {u_apb.* u_cdc.*}

# The rows beside a tile's pin edge stop short of the halo that the row cutting keeps for
# pin access, so each box is moved onto the spine's rows across its height, keeping its
# size where they are wide enough and cut to them where not.
proc fit_to_rows {block box spine_x0 dbu} {
    lassign $box x0 y0 x1 y1
    set left {}
    set right {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[string match PORT_ROW_* [$row getName]]} {
            continue
        }
        if {[$row_box yMin] >= round($y0 * $dbu) && [$row_box yMax] <= round($y1 * $dbu)
                && [$row_box xMax] > round($spine_x0 * $dbu)} {
            lappend left [expr {[$row_box xMin] / double($dbu)}]
            lappend right [expr {[$row_box xMax] / double($dbu)}]
        }
    }
    if {[llength $left] == 0} {
        error "no row of the spine lies across the region box $box"
    }
    set left [tcl::mathfunc::max {*}$left]
    set right [tcl::mathfunc::min {*}$right]
    if {$x1 - $x0 >= $right - $left} {
        return [list $left $y0 $right $y1]
    }
    if {$x0 < $left} {
        return [list $left $y0 [expr {$left + $x1 - $x0}] $y1]
    }
    if {$x1 > $right} {
        return [list [expr {$right - $x1 + $x0}] $y0 $right $y1]
    }
    return $box
}

set claimed [dict create]
foreach {region_name patterns} $unit_regions {
    set box [fit_to_rows $block [dict get $floorplan_regions $region_name] [lindex $floorplan_spine 0] $dbu]
    set registers {}
    foreach pattern $patterns {
        set registers [concat $registers [get_cells -quiet $pattern]]
    }
    if {[llength $registers] == 0} {
        error "region $region_name: no instance matches $patterns"
    }
    set members {}
    foreach cell $registers {
        set name [get_full_name $cell]
        if {![dict exists $claimed $name]} {
            dict set claimed $name $region_name
            lappend members $name
        }
    }
    set data_pins [get_pins -quiet -of_objects $registers -filter "name == D"]
    foreach cell [get_fanin -to $data_pins -only_cells -flat] {
        set name [get_full_name $cell]
        set library_cell [get_lib_cells -quiet -of_objects $cell]
        if {[dict exists $claimed $name] || $library_cell eq "" || [get_property $library_cell is_sequential]
                || [get_property $cell ref_name] eq "cpr_tile"} {
            continue
        }
        dict set claimed $name $region_name
        lappend members $name
    }
    set region [odb::dbRegion_create $block $region_name]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $region_name]
    set area 0.0
    foreach member $members {
        set inst [$block findInst $member]
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    lassign $box x0 y0 x1 y1
    puts [format "region %s: %d registers, %d cells, %.1f um2 of cells in %.1f um2 {%s}" $region_name \
        [llength $registers] [llength $members] $area [expr {($x1 - $x0) * ($y1 - $y0)}] $box]
}

write_db $out/1_floorplan.odb
