set platform $::env(ASAP7_PLATFORM)
set out $::env(TOP_OUT)
set tile_views $::env(TILE_VIEWS)

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $tile_views/cpr_tile.lef
# The placed top unless TOP_PICTURE_DEF names another DEF
set picture_def $out/6_place.def
if {[info exists ::env(TOP_PICTURE_DEF)]} {
    set picture_def $::env(TOP_PICTURE_DEF)
}
set picture_file $out/placed_full.png
if {[info exists ::env(TOP_PICTURE)]} {
    set picture_file $::env(TOP_PICTURE)
}
read_def $picture_def

# PICTURE
# Cells, tiles, pins and signal wires only: the M8 and M9 mesh would hide the spine. The display
# controls work only inside the viewer, which runs here without a window. The viewer skips
# cells under a few pixels, so the picture is drawn large and scaled down afterwards.
set picture {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 2400 $::picture_file
    exit
}
gui::show $picture false
