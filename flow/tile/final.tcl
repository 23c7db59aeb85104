source flow/tile/setup.tcl

read_db $build/detail_route.odb
tile_settings

# FINAL DATABASE AND NETLIST
# Written before any extraction, which would drop the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# GDS
# Cells come from the kit's own layouts of both thresholds, copied unchanged, and the
# layers follow the platform's KLayout technology.
set cell_layouts [list \
    $platform/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
write_gds -tech $platform/KLayout/asap7.lyt -cells $cell_layouts $build/final.gds
