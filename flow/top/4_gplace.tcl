source flow/top/libraries.tcl
read_db $out/3_pdn.odb
read_sdc constraints/cpr_top.func.sdc
source $platform/setRC.tcl

# ROUTING LAYERS
# Signals route on M2 to M7, with M1 for cell pins only; M8 and M9 belong to the mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# VT CHOICE
# LVT is the base; SLVT is freed only for setup repair after placement.
set fast_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $fast_cells

# PORT BUFFERS
# Every switching input and output gets a buffer of its own, as strong as the driver that
# the constraints assume outside. With rows only in the spine, it stands at the spine's edge.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# GLOBAL PLACEMENT
# The spine is mostly empty, so a low target keeps each unit close to its region and tiles.
set placement_density 0.55
global_placement -timing_driven -routability_driven -density $placement_density

write_db $out/4_gplace.odb
