# METAL-ONLY PATCH OF THE ROUTED TOP: THE DATABASE
# Reads the patched DEF that scripts/eco_splice.py wrote (release 1.1's routed top with the
# touched nets' new wiring) and writes the database and netlist that every later target of
# the top reads, as the top's final stage did. It also has the router count the rule
# violations of the patched layout (ECO_DRC); scripts/eco_check.py compares them with
# those of the start, which flow/eco/1_patch.tcl counted in the same way.
set platform $::env(ASAP7_PLATFORM)
set out $::env(TOP_OUT)
set_thread_count $::env(THREADS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(TILE_VIEWS)/cpr_tile.lef
read_def $out/final.def
detailed_route -check_only -output_drc $::env(ECO_DRC)
set wiring_faults [check_wiring]
puts "eco: $wiring_faults wiring faults"
if {$wiring_faults > 0} {
    error "eco: the patched layout has wiring faults"
}
write_db $out/final.odb
write_verilog $out/final.v
