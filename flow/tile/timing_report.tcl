source flow/tile/setup.tcl

read_db $build/place.odb
tile_settings
# The functional constraints as signed off, with scan_en held low
read_sdc constraints/cpr_tile.func.sdc
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports

# SETUP AND HOLD AT SS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin} -digits 1 > $reports/place_setup_paths.txt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end > $reports/place_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/place_hold_paths.txt

set summary [open $reports/place_summary.txt w]
puts $summary "wns_ps [format %.1f [worst_slack -max]]"
puts $summary "tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_ps [format %.1f [worst_slack -min]]"
close $summary

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
