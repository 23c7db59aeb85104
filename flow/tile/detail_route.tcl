source flow/tile/setup.tcl

read_db $build/global_route.odb
tile_settings
set ::clock_tree_built 1
read_sdc $build/flow.sdc

# FILL AND DECAP
# Every gap in the rows gets decap where it fits and plain filler elsewhere, before
# routing, so the router sees the finished rows and no cell lands beside a wire later.
# The placer fills beside each cell with its own threshold's filler, so both flavours are named.
set fill_cells {}
foreach flavour {L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement

# PIN EDGE KEPT FREE OF CUTS
# The top lands its own V4 (or V3) anywhere on a pin of the east edge (M4, 0.084 um deep).
# A cut of the tile's on or beside the pin left the top no place 34 nm from it on its M5
# tracks: eight clk pins of the top's west bank broke V4 spacing (top-route-6 and the
# abstract with the tile's cuts). The tile's wires leave each pin on M4, and their first
# cut stands pin_cut_band inward of the edge: the pin's depth, the cut spacing and a cut's
# half width. The blockages are taken away again before the database is written, so the
# abstract does not carry them.
set pin_cut_band 0.2
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band_obstructions {}
foreach cut_layer {V3 V4} {
    lappend band_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $cut_layer] \
        [expr {[$die xMax] - round($pin_cut_band * $dbu)}] [$die yMin] [$die xMax] [$die yMax]]
}

# DETAILED ROUTE
detailed_route -output_drc $build/reports/detail_route_drc.rpt -verbose 1
set wiring_faults [check_wiring]
puts "detail_route: $wiring_faults wiring faults"
foreach obstruction $band_obstructions {
    odb::dbObstruction_destroy $obstruction
}

# The DEF is written before any extraction, which drops the router's patches.
write_db $build/detail_route.odb
write_def $build/detail_route.def
