source flow/top/libraries.tcl
read_db $out/10_detail_route.odb

# FINAL DATABASE, DEF AND NETLIST
# Written before any extraction, which would drop the router's patches. The GDS is
# streamed from the DEF afterwards, with the cells' and the tile's own layouts.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
