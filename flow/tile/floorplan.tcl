source flow/tile/setup.tcl

read_verilog $build/synth.v
link_design cpr_tile

# OUTLINE
# Side, margin and pin places come from scripts/tile_floorplan.py.
source $build/floorplan_plan.tcl
set core_far [expr {$core_margin + $core_side}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_margin $core_margin $core_far $core_far]
source $platform/openRoad/make_tracks.tcl
tile_settings

# PINS
# Every signal pin lies on the spine edge, the east edge of a west-bank tile.
if {$pin_edge ne "east"} {
    error "floorplan: pins planned on the $pin_edge edge, this stage places them on the east edge"
}
foreach {pin_name pin_y} $pin_places {
    place_pin -pin_name $pin_name -layer $pin_layer -location [list $die_side $pin_y] -force_to_die_boundary
}

write_db $build/floorplan.odb
