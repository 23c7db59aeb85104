# Clock arrival at every register of the whole block, flat: the top's final netlist with
# each tile's own final netlist in its place, each level with its own extraction. One
# corner per session (TOP_CORNER), so the derates and libraries are that corner's alone.
# The static timer runs it, because the place-and-route tool's hierarchical reading
# finds no instance for read_spef -path.
set platform $::env(ASAP7_PLATFORM)
set out $::env(TOP_OUT)
set tile_build $::env(TILE_BUILD)
set corner $::env(TOP_CORNER)

# LIBERTY
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}

# FLAT NETLIST
# The tile's own netlist defines cpr_tile, so its Liberty view is not read.
read_verilog $tile_build/final.v
read_verilog $out/final.v
link_design cpr_top

# PARASITICS
read_spef $out/final_func.spef
set tiles [get_cells -filter "ref_name == cpr_tile" u_tile*]
if {[llength $tiles] != $::env(N_TILES)} {
    error "found [llength $tiles] tile instances, expected $::env(N_TILES)"
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_build/final.spef
}

set ::clock_tree_built 1
read_sdc constraints/cpr_top.func.sdc
report_parasitic_annotation

# ARRIVALS
# The late arrival (5 % derate) of the rising edge at each register's clock pin, and the
# level it belongs to
set report [open $out/clock_arrivals_[string tolower $corner].txt w]
puts $report "# register clock pin, level, late arrival ps, early arrival ps"
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    set level top
    if {[regexp {^(u_tile\[\d+\])/} $name -> tile]} {
        set level $tile
    }
    puts $report [format "%s %s %.1f %.1f" $name $level [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_min_rise]]
    incr count
}
close $report
puts "clock_report: $count register clock pins at $corner"
