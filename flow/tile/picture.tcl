# Picture of the placed or routed tile for the README. The layout is read as DEF, since
# this viewer can't read the placer's database.
set platform $::env(ASAP7_PLATFORM)
set build $::env(TILE_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $::env(TILE_PICTURE_DEF)

# Cells coloured by test phase, configuration and edge registers; supply straps on M5 only
proc tile_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/M1" visible false
    gui::set_display_controls "Layers/M2" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    select -type Inst -name "g_phase??0??.*" -highlight 0
    select -type Inst -name "g_phase??1??.*" -highlight 1
    select -type Inst -name "u_cfg.*" -highlight 2
    gui::clear_selections
    save_image -resolution 0.2 $::env(TILE_PICTURE)
}
gui::show "tile_picture" false
exit
