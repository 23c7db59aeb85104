# One level, mode and corner from the hand-off folder alone: the kit's Liberty, the
# level's netlist and extraction, the tile's model for the top, and the hand-off SDC.
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set summary_file $::env(HANDOFF_SUMMARY)
set corner_name [string tolower $corner]

# LIBERTY
# Scan shift reads the kit's sequential cells from copies without the clock gates' arc
# condition.
if {[info exists ::env(HANDOFF_GATE_LIBERTY)]} {
    set sequential_dir $::env(HANDOFF_GATE_LIBERTY)
}
source flow/kit_liberty.tcl
if {$level eq "cpr_top"} {
    read_liberty $handoff/cpr_tile_$corner_name.lib
}

# NETLIST AND PARASITICS
read_verilog $handoff/$level.v
link_design $level
read_spef $handoff/$level.spef

# CONSTRAINTS
# Nothing may be reported while the SDC is read.
puts "sdc_check: reading $handoff/${level}_${mode}_$corner_name.sdc"
read_sdc $handoff/${level}_${mode}_$corner_name.sdc
puts "sdc_check: SDC read"

# SLACK
# Worst of all checks, as sign-off gives it, and of the paths from and to the ports
proc worst {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $ends]} {
        return none
    }
    set slack [lindex [lsort -real [lmap end $ends {get_property $end slack}]] 0]
    return [format %.2f $slack]
}
set summary [open $summary_file w]
puts $summary "level $level"
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "setup_ps [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "hold_ps [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "setup_from_inputs_ps [worst max -from [all_inputs -no_clocks]]"
puts $summary "hold_from_inputs_ps [worst min -from [all_inputs -no_clocks]]"
puts $summary "setup_to_outputs_ps [worst max -to [all_outputs]]"
puts $summary "hold_to_outputs_ps [worst min -to [all_outputs]]"
with_output_to_variable unannotated {report_parasitic_annotation}
puts $summary "annotation [string map {\n { }} [string trim $unannotated]]"
close $summary
puts "sdc_check: $level $mode $corner done"
