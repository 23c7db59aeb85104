# Setup is repaired at SS and hold at FF, so both corners are loaded.
set tile_corners {SS FF}
source flow/tile/setup.tcl

read_db $build/cts.odb
tile_settings
set ::clock_tree_built 1
read_sdc $build/flow.sdc

# GLOBAL ROUTE
# A quarter of each layer's capacity is held back for the pin access and vias that
# detailed routing needs, as the platform does.
set layer_adjustment 0.25
set_global_routing_layer_adjustment M2-M5 $layer_adjustment
global_route -verbose -congestion_report_file $build/reports/global_route_congestion.rpt

# ANTENNAS
# The kit's LEF has no antenna rules, so the check should find nothing to repair.
set antenna_violations [check_antennas]
puts "global_route: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
    repair_antennas -jumper_only
}

# TIMING REPAIR ON ROUTES
# No cone of logic is rebuilt, as after the tree (release 1.1 changes logic only by buffers
# and sizes).
set_opt_config -keep_logic 1
# The same 10 ps hold margin as after the tree, for flat timing of the whole block.
set hold_margin 10
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
# Half the tree stage's setup margin, for the derated trunk of the top
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/global_route.odb
