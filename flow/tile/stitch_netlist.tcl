source flow/tile/setup.tcl

# NETLIST OF THE STITCHED PLACEMENT
# CI proves this netlist equal to the RTL without placing further.
read_db $build/scan_stitch.odb
write_verilog $build/scan_stitch.v
