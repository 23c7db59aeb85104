# A stand-in for the top's spine side: the tile as a block, a 12 um channel east of its pin
# edge and one port across the channel from each tile pin. Every pin must route clean.
set platform $::env(ASAP7_PLATFORM)
set build $::env(TILE_BUILD)
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $build/views/cpr_tile.lef
read_liberty $build/views/cpr_tile_ss.lib
read_verilog $build/pin_reach/reach.v
link_design cpr_tile_reach

# OUTLINE
# The tile's origin sits on the 0.048 um grid of the M4 and M5 tracks, as the top must
# place it; off that grid some pins lie between tracks and have no access point.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tile [$block findInst u_tile]
set tile_side [expr {double([[$tile getMaster] getWidth]) / $units}]
set track_grid 0.048
set margin [expr {$track_grid * 209}]
set channel 12.0
set die_width [expr {$margin + $tile_side + $channel}]
set die_height [expr {2 * $margin + $tile_side}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $platform/openRoad/make_tracks.tcl
$tile setOrigin [expr {round($margin * $units)}] [expr {round($margin * $units)}]
$tile setPlacementStatus FIRM

# PORTS
# Each port faces its tile pin across the channel, on M4 like the pin.
foreach bterm [$block getBTerms] {
    set iterm [lindex [[$bterm getNet] getITerms] 0]
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    place_pin -pin_name [$bterm getName] -layer M4 -location [list $die_width $y] -force_to_die_boundary
}

# ROUTE
# The top's signal layers
set_routing_layers -signal M2-M7
global_route
set drc_report $build/pin_reach/reach_drc.rpt
detailed_route -output_drc $drc_report -verbose 0
set report [open $drc_report]
set text [read $report]
close $report
set violations [regexp -all -nocase {violation} $text]
if {$violations == 0 && [string trim $text] ne ""} {
    set violations 1
}
set faults [check_wiring]
set pins [llength [$block getBTerms]]
puts "pin_reach: $pins tile pins routed across the channel, $violations router violations, $faults wiring faults"
write_def $build/pin_reach/reach.def
if {$violations > 0 || $faults > 0} {
    error "pin_reach: the top can't reach every tile pin cleanly"
}
