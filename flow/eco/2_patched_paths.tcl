# SLACK OF THE PATCHED PATHS
# Every net that the metal-only patch touched (ECO_PATCH names them), timed through: the
# worst setup path at SS and the worst hold path at FF, in the mode that TOP_MODE names,
# with the extraction that the route report wrote for it (final_MODE.spef). The table and
# the paths go to eco_patched_paths_MODE.txt.
set top_corners {SS FF}
source flow/top/libraries.tcl
read_db $out/final.odb
source $platform/setRC.tcl

set patched_nets {}
set handle [open $::env(ECO_PATCH) r]
while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] in {connect disconnect}} {
        set net [lindex $words 3]
    } elseif {[lindex $words 0] eq "net"} {
        set net [lindex $words 1]
    } else {
        continue
    }
    # the spares' tie nets lead to no timed path
    if {![string match spare_*_tie_lo $net] && [lsearch -exact $patched_nets $net] < 0} {
        lappend patched_nets $net
    }
}
close $handle

set mode $::env(TOP_MODE)
set ::clock_tree_built 1
read_spef $out/final_$mode.spef
read_sdc constraints/cpr_top.$mode.sdc

set rows {}
set details {}
foreach name $patched_nets {
    set net [get_nets $name]
    set setup [lindex [find_timing_paths -through $net -path_delay max -corner SS] 0]
    set hold [lindex [find_timing_paths -through $net -path_delay min -corner FF] 0]
    set setup_slack [expr {$setup eq "" ? "untimed" : [format %.1f [get_property $setup slack]]}]
    set hold_slack [expr {$hold eq "" ? "untimed" : [format %.1f [get_property $hold slack]]}]
    set endpoint [expr {$setup eq "" ? "-" : [get_full_name [get_property $setup endpoint]]}]
    lappend rows [format "%-12s %-6s %-12s %-12s %s" $name $mode $setup_slack $hold_slack $endpoint]
    with_output_to_variable setup_text {
        report_checks -through $net -path_delay max -corner SS -fields {slew capacitance fanout} -digits 1
    }
    with_output_to_variable hold_text {
        report_checks -through $net -path_delay min -corner FF -fields {slew capacitance fanout} -digits 1
    }
    lappend details "=== $name, $mode, setup at SS\n$setup_text\n=== $name, $mode, hold at FF\n$hold_text"
}
set handle [open $out/eco_patched_paths_$mode.txt w]
puts $handle "# Worst path through each net of the metal-only patch, mode $mode (flow/eco/2_patched_paths.tcl)"
puts $handle [format "%-12s %-6s %-12s %-12s %s" net mode "setup SS ps" "hold FF ps" "setup endpoint"]
puts $handle [join $rows "\n"]
puts $handle ""
puts $handle [join $details "\n"]
close $handle
puts [join $rows "\n"]
