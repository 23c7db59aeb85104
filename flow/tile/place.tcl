source flow/tile/setup.tcl

read_db $build/scan_stitch.odb
tile_settings
# Functional constraints with scan_en left free, so that shift paths are timed too
read_sdc $build/flow.sdc

# ELECTRICAL REPAIR
# Port buffers also start the scan_en tree, which repair_design then splits by load.
estimate_parasitics -placement
# LVT port buffers; the default pick is SLVT.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design
detailed_placement

# TIMING REPAIR
# Setup is repaired at SS with derates and uncertainty in; the clock is still ideal.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
