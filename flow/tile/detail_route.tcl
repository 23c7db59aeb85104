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

# DETAILED ROUTE
detailed_route -output_drc $build/reports/detail_route_drc.rpt -verbose 1
set wiring_faults [check_wiring]
puts "detail_route: $wiring_faults wiring faults"

# The DEF is written before any extraction, which drops the router's patches.
write_db $build/detail_route.odb
write_def $build/detail_route.def
