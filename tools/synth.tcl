# INPUTS FROM MAKE
set top $::env(SYNTH_TOP)
set rtl_files $::env(SYNTH_RTL)
set sdc_file $::env(SYNTH_SDC)
set out_dir $::env(SYNTH_OUT)
set platform $::env(ASAP7_PLATFORM)
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)

# LIBRARIES
# LVT is read first, so it gives the units and the base cells; SLVT is the fast flavour.
set corner SS
foreach vt {LVT SLVT} {
    read_liberty \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_lef $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $platform/setRC.tcl

# CELL CHOICE
# Fractional-drive cells have poor pin access in this kit.
set congested_cells {*x1p*_ASAP7* *xp*_ASAP7*}
# Every register must have a muxed-D scan twin with the same output, so DFFHQx4 (Q only),
# the asynchronous flop and the latches stay out. Scan flops are swapped in after the floorplan.
set no_scan_twin {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*}
set_dont_use [concat $congested_cells $no_scan_twin]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# SLVT is priced as if each twin were this much larger, so it is chosen only on paths that need it.
set slvt_price 0.6
# Port delays count from the mean clock arrival at the registers, so the tree's depth
# cancels at the ports; by default it would be charged to every output path.
set tree_latency 0
set_layout_estimate -figures [list leak_price $slvt_price latency $tree_latency]

# REGISTERS
# Registers keep their names, polarity and number, so the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high

# RESULTS
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 10 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
