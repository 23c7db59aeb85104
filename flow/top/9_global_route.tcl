set top_corners {SS FF}
source flow/top/libraries.tcl
read_db $out/8_clock.odb
read_modes
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL ROUTE
# A quarter of each layer's capacity is held back for pin access and vias, as the
# platform does, and a fifth on M6 and M7, whose wide pitch leaves fewer vias to place:
# with a quarter there, six tracks of M6 at the north of the centre region went over the
# held-back capacity (top-route-2). The router stops on any overflow of the real tracks.
set layer_adjustment 0.25
set upper_adjustment 0.20
set_global_routing_layer_adjustment M2-M5 $layer_adjustment
set_global_routing_layer_adjustment M6-M7 $upper_adjustment
global_route -verbose -congestion_report_file $out/9_congestion.rpt

# ANTENNAS
# The kit's LEF has no antenna rules, and the tile's abstract no antenna areas, so the
# check finds nothing; it runs so that a kit with rules would be repaired here.
set antenna_violations [check_antennas]
puts "global_route: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
    repair_antennas -ratio_margin 30
}

# DESIGN RULES ON ROUTES
# Sign-off extracts afresh and read 460 ps of slew where this stage's estimate read 205 ps,
# on a net that an INVx1 drove 234 um up the spine (top-route-2), so slew and load are
# repaired with a margin.
set slew_margin 50
set cap_margin 20
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental

# TIMING REPAIR ON ROUTES
# Both modes at both corners, SLVT for setup alone, as in the clock stage.
set setup_margin 10
set hold_margin 12
set fast_cells [get_lib_cells *_ASAP7_75t_SL]
estimate_parasitics -global_routing
# Tile pins at their budgets, from the routed estimate of the tree
source flow/top/tile_budgets.tcl
# More hold margin where the estimate or the tile's view reads hold too well
source flow/top/hold_margins.tcl
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
set_dont_use $fast_cells
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $fast_cells
set_dont_use $barred_cells
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $out/9_global_route.odb
