source flow/tile/setup.tcl

read_db $build/power_grid.odb
tile_settings
# Functional constraints with scan_en left free, so that shift paths are timed too
read_sdc $build/flow.sdc

# GLOBAL PLACEMENT
# Cells spread to 68 %, a little denser than the core's 58 %, so that wires stay short;
# repair buffers and the clock tree fill the rest.
set place_density 0.68
global_placement -timing_driven -density $place_density

write_db $build/global_place.odb
write_def $build/global_place.def
