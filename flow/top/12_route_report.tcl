# Setup is read at SS and hold at FF, each with its own corner's libraries, in the mode
# that TOP_MODE names.
set top_corners {SS FF}
source flow/top/libraries.tcl
read_db $out/final.odb
source $platform/setRC.tcl
set mode $::env(TOP_MODE)

# EXTRACTION
# The kit has one set of extraction rules, so one SPEF serves every corner.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $out/final_$mode.spef
read_spef $out/final_$mode.spef

set ::clock_tree_built 1
read_sdc constraints/cpr_top.$mode.sdc

# PATHS
report_checks -path_delay max -corner SS -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $out/12_${mode}_setup_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $out/12_${mode}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/12_${mode}_electrical.txt

# SUMMARY
set summary [open $out/12_${mode}_summary.txt w]
foreach {name value} [list \
    setup_wns_ss_ps [worst_slack -max -corner SS] \
    setup_tns_ss_ps [total_negative_slack -max -corner SS] \
    hold_wns_ff_ps [worst_slack -min -corner FF] \
    hold_tns_ff_ps [total_negative_slack -min -corner FF] \
    hold_wns_ss_ps [worst_slack -min -corner SS] \
    setup_wns_ff_ps [worst_slack -max -corner FF]] {
    puts $summary [format "%s %.1f" $name $value]
}
foreach clock_corner {SS FF} {
    with_output_to_variable text {report_clock_latency -clock clk -corner $clock_corner -digits 1}
    puts $summary "\ncorner $clock_corner (top registers and tile clock pins)\n$text"
}
close $summary
