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
estimate_parasitics -global_routing

# SHARP EDGES AT THE TILE SCAN INPUTS
# The tile meets its budgets with the top's repeater (BUFx4_ASAP7_75t_L) at each input pin,
# which gives a sharp edge, but the top's repairs allow any edge up to the library's limit.
# The tile side of the scan_in budget, whose paths inside the tile are the tightest of its
# inputs (7 ps to spare on the 1.1 tile, 89 ps or more on every other group), then missed by
# up to 19.2 ps in flat timing, with edges of 85 to 126 ps at the pins (trial builds of
# release 1.1; the flat paths met with 58 ps or more to spare). The timer takes no slew
# limit on a block's pin, and repeaters put only where the global routes' estimate read a
# slow edge missed most of them, so every tile scan_in pin gets a repeater of its own,
# placed in the spine's rows level with the pin (the outer tiles' pins are reached over the
# inner tiles, which have no rows beside them). Each repeater is dont_touch, since the
# setup repair took one out again in a trial build (u_tile[8]/scan_in[1], whose edge then
# took 101 ps and missed by 4.0 ps); the net it drives stays free for hold buffers.
set tile_input_cell BUFx12f_ASAP7_75t_L
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_x0 0
set spine_x1 [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cpr_tile"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set spine_x0 [expr {max($spine_x0, [$box xMax])}]
    } else {
        set spine_x1 [expr {min($spine_x1, [$box xMin])}]
    }
}
set spine_rows_x0 [[$block getDieArea] xMax]
set spine_rows_x1 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $spine_x0 && [$box xMin] < $spine_x1} {
        set spine_rows_x0 [expr {min($spine_rows_x0, max([$box xMin], $spine_x0))}]
        set spine_rows_x1 [expr {max($spine_rows_x1, min([$box xMax], $spine_x1))}]
    }
}
set repeated 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == cpr_tile"] -filter "direction == input"] {
    set name [get_property $pin name]
    if {![string match scan_in* $name]} {
        continue
    }
    set tile [$block findInst [get_full_name [get_property $pin instance]]]
    set iterm [$tile findITerm $name]
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {[$tile getOrient] eq "R0" ? $spine_rows_x0 + round(1.0 * $dbu) : $spine_rows_x1 - round(2.0 * $dbu)}]
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell $tile_input_cell -net $net -load_pins $pin \
        -buffer_name tile_scan_repeater_$repeated -net_name tile_scan_net_$repeated \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr repeated
}
foreach inst [$block getInsts] {
    if {[string match tile_scan_repeater_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
puts "tile scan inputs: $repeated repeaters, one at each pin"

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
