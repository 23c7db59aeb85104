# INPUTS FROM MAKE
set rtl_files $::env(TOP_RTL)
set sdc_file $::env(TOP_SDC)
set out_dir $::env(TOP_OUT)
set tile_lib $::env(TILE_LIB)
set n_tiles $::env(N_TILES)
set platform $::env(ASAP7_PLATFORM)
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)

# LIBRARIES
# LVT is read first, so it gives the units and the base cells; SLVT is the fast flavour.
# The tile's Liberty comes last, as the hardened block.
set corner SS
foreach vt {LVT SLVT} {
    read_liberty \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $tile_lib
read_lef $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $platform/setRC.tcl

# CELL CHOICE
# Fractional-drive cells have poor pin access in this kit.
set congested_cells {*x1p*_ASAP7* *xp*_ASAP7*}
# Every register but the reset synchronisers' must have a muxed-D scan twin with the same
# output, so DFFHQx4 (Q only) and the latches stay out. The asynchronous flop stays free for
# the reset synchronisers. Scan flops are put in by the floorplan stage.
set no_scan_twin {DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF*}
set_dont_use [concat $congested_cells $no_scan_twin]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# SLVT is priced as if each twin were this much larger, so it is chosen only on paths that need it.
set slvt_price 0.6
set_layout_estimate -figures [list leak_price $slvt_price]

# REGISTERS
# Registers keep their names, polarity and number, so the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# The tile is a hardened block: an instance of its Liberty view, never built here.
read_rtl -top cpr_top -blackbox cpr_tile -parameter N_TILES=$n_tiles {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high

# RESULTS
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 10 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
