# Setup is read at SS and hold at FF, each with its own corner's libraries.
set tile_corners {SS FF}
source flow/tile/setup.tcl

read_db $build/final.odb
tile_settings

# EXTRACTION
# The kit has one set of extraction rules, so one SPEF serves every corner.
set_extraction_rules_file $platform/rcx_patterns.rules
# The timer sees the extraction only once the SPEF is read back.
extract_parasitics
write_spef $build/final.spef
read_spef $build/final.spef

# The functional constraints as signed off, with scan_en held low and the port budgets
# counted from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/cpr_tile.func.sdc

set reports $build/reports
file mkdir $reports

# PATHS
report_checks -path_delay max -corner SS -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin} -digits 1 > $reports/route_setup_paths.txt
report_checks -path_delay max -corner SS -group_path_count 100000 -endpoint_path_count 1 \
    -format end > $reports/route_setup_ends.txt
report_checks -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin} -digits 1 > $reports/route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt

# CLOCK TREE
# Latency is the arrival at the register clock pins with the derates in: the early
# figure takes the 0.95 derate and the late one the 1.05 derate.
proc clock_figures {corner} {
    with_output_to_variable text {report_clock_latency -clock clk -corner $corner -digits 1}
    set rise [lindex [regexp -all -inline {rise -> rise(.*?)fall -> fall} $text] 1]
    regexp {\n\s+([0-9.]+)\s+network latency} $rise -> early
    regexp {\n\s+([0-9.]+)\s+latency\n} $rise -> dummy
    regexp {\n\s+[0-9.]+\s+([0-9.]+)\s+latency\n} $rise -> late
    regexp {\n\s+([0-9.]+)\s+skew} $rise -> skew
    return [list $early $late $skew $text]
}

set clock_file [open $reports/route_clock.txt w]
set summary [open $reports/route_summary.txt w]
foreach corner {SS FF} {
    lassign [clock_figures $corner] early late skew text
    puts $clock_file "corner $corner\n$text"
    set name [string tolower $corner]
    puts $summary "latency_min_${name}_ps $early"
    puts $summary "latency_max_${name}_ps $late"
    puts $summary "register_spread_${name}_ps $skew"
}
close $clock_file

# SUMMARY
puts $summary "wns_ss_ps [format %.1f [worst_slack -max -corner SS]]"
puts $summary "tns_ss_ps [format %.1f [total_negative_slack -max -corner SS]]"
puts $summary "hold_ff_ps [format %.1f [worst_slack -min -corner FF]]"
puts $summary "hold_ss_ps [format %.1f [worst_slack -min -corner SS]]"
puts $summary "wns_ff_ps [format %.1f [worst_slack -max -corner FF]]"
close $summary

report_design_area
