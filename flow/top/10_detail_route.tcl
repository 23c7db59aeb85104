source flow/top/libraries.tcl
read_db $out/9_global_route.odb
set ::clock_tree_built 1
read_sdc constraints/cpr_top.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# FILL AND DECAP
# Every gap in the rows gets decap where it fits and plain filler elsewhere, before
# routing, so no cell lands beside a wire later. Both flavours' fillers are named, since
# the placer fills beside each cell with its own threshold's.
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
detailed_route -output_drc $out/10_route_drc.rpt -verbose 1
set wiring_faults [check_wiring]
puts "detail_route: $wiring_faults wiring faults"

# The database is written before any extraction, which drops the router's patches.
write_db $out/10_detail_route.odb
