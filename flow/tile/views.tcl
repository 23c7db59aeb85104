# One corner is loaded per session: with several, every view would take the slow
# corner's clock-to-output and hide hold at the top.
source flow/tile/setup.tcl

read_db $build/final.odb
tile_settings
read_spef $build/final.spef
# Functional constraints without set_driving_cell, which the model would add into every
# arc, read after the tree so that the arcs hold the tile's own clock latency
set ::clock_tree_built 1
read_sdc $build/views.sdc

set views $build/views
file mkdir $views
set corner_name [string tolower $corner]
write_timing_model -library_name cpr_tile_$corner_name $views/cpr_tile_$corner_name.lib
# The abstract as the router writes it; make moves the pins' own wire stubs out of its
# obstructions into the pins (scripts/lef_pin_stubs.py) and writes views/cpr_tile.lef.
if {$corner eq "SS"} {
    write_abstract_lef $build/cpr_tile_abstract.lef
}
