# One corner per session (FLAT_CORNER), so that each view of a cell and each derate is
# that corner's alone, and one mode (FLAT_MODE), as sign-off reads them.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_corners [list $corner]
set flat_tiles 1
source flow/top/libraries.tcl

# INPUTS
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set top_netlist $::env(FLAT_TOP_NETLIST)
# A SPEF path may name the corner, as sign-off's extraction does (CORNER in the path).
set top_spef [string map [list CORNER $corner] $::env(FLAT_TOP_SPEF)]
set tile_spef [string map [list CORNER $corner] $tile_spef]
set sdc constraints/cpr_top.$mode.sdc
foreach input [list $tile_netlist $tile_spef $top_netlist $top_spef $sdc] {
    if {![file readable $input]} {
        error "flat_timing: $input is missing"
    }
}
set reports $::env(FLAT_OUT)/${mode}_[string tolower $corner]
file mkdir $reports

# FLAT NETLIST
# The tile module comes from its routed netlist, so no Liberty view of it is read. No LEF
# is read either: with one, the link flattens the hierarchy and read_spef -path finds no
# tile instance. Fill, decap and tap cells then link as empty boxes.
read_verilog $tile_netlist
read_verilog $top_netlist
link_design cpr_top

set tiles {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
    if {[get_property $cell ref_name] eq "cpr_tile"} {
        lappend tiles [get_full_name $cell]
    }
}
set tiles [lsort -dictionary $tiles]
if {![llength $tiles]} {
    error "flat_timing: no cpr_tile instance in $top_netlist"
}

# PARASITICS
read_spef $top_spef
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}

# Every driver with a load must be annotated. Only a driver whose net reaches no load
# may stay unannotated, as some full-adder sum and carry outputs do.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated_loaded {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if {![llength $pin]} {
        error "flat_timing: unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated_loaded $name
    }
}
if {[llength $unannotated_loaded]} {
    error "flat_timing: [llength $unannotated_loaded] loaded drivers have no parasitics, first [lindex $unannotated_loaded 0]"
}

# CONSTRAINTS
# Read from the project's root after the tree, so port delays count from the mean clock
# arrival, here over the registers of both levels.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# TILE PINS
set tile_inputs {}
set tile_outputs {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_cells $tile]] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {$port eq "clk"} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend tile_inputs $pin
        } else {
            lappend tile_outputs $pin
        }
    }
}

# Register clock and data pins of the tiles; clock gates are no sinks of the tree.
set tile_clock_pins {}
set tile_data_pins {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} {
        continue
    }
    if {[string match u_tile* [get_full_name $pin]]} {
        lappend tile_clock_pins $pin
    }
}
foreach pin [all_registers -clock clk -data_pins] {
    if {[string match u_tile* [get_full_name $pin]]} {
        lappend tile_data_pins $pin
    }
}

# SUMMARY
set summary [open $reports/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "tiles [llength $tiles]"
puts $summary "tile_pins [expr {[llength $tile_inputs] + [llength $tile_outputs]}]"
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [total_negative_slack -min]]"
puts $summary "mean_clock_arrival_ps [format %.1f [mean_clock_arrival clk]]"
# The register whose clock the top's port delays count from, which moves with the mean
set reference [lindex [at_mean_arrival clk] end]
puts $summary "port_reference [get_full_name $reference]"

# Worst slack of the paths in one class, from a report of its worst path
proc class_slack {summary name args} {
    with_output_to_variable text {report_checks {*}$args -group_path_count 1 -endpoint_path_count 1 -format end}
    set worst {}
    foreach line [split $text \n] {
        if {[regexp {\s([-0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        error "flat_timing: no path of class $name"
    }
    puts $summary [format "%s %.1f" $name $worst]
}
class_slack $summary setup_top_to_tile_ps -path_delay max -through $tile_inputs
class_slack $summary setup_tile_to_top_ps -path_delay max -through $tile_outputs
class_slack $summary setup_inside_tile_ps -path_delay max -from $tile_clock_pins -to $tile_data_pins
class_slack $summary hold_top_to_tile_ps -path_delay min -through $tile_inputs
class_slack $summary hold_tile_to_top_ps -path_delay min -through $tile_outputs
class_slack $summary hold_inside_tile_ps -path_delay min -from $tile_clock_pins -to $tile_data_pins
close $summary

# PATHS
set path_fields {-fields {slew capacitance fanout} -digits 1}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 {*}$path_fields \
    > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 {*}$path_fields \
    > $reports/hold_paths.txt
report_checks -path_delay max -through $tile_inputs -group_path_count 5 -endpoint_path_count 1 \
    {*}$path_fields > $reports/edge_in_setup_paths.txt
report_checks -path_delay max -through $tile_outputs -group_path_count 5 -endpoint_path_count 1 \
    {*}$path_fields > $reports/edge_out_setup_paths.txt
report_checks -path_delay min -through $tile_inputs -group_path_count 5 -endpoint_path_count 1 \
    {*}$path_fields > $reports/edge_in_hold_paths.txt
report_checks -path_delay min -through $tile_outputs -group_path_count 5 -endpoint_path_count 1 \
    {*}$path_fields > $reports/edge_out_hold_paths.txt

# TIMES AT EVERY TILE PIN
# Arrival, required time and slack of each edge, late and early; INF where no path is
# timed, and none where the pin's outside net reaches nothing. The outside column counts
# the other pins on that net.
set pin_properties {}
foreach side {max min} {
    foreach edge {rise fall} {
        lappend pin_properties arrival_${side}_$edge required_${side}_$edge slack_${side}_$edge
    }
}
set table [open $reports/tile_pins.tsv w]
puts $table [join [concat instance pin direction outside $pin_properties] \t]
foreach pin [concat $tile_inputs $tile_outputs] {
    set name [get_full_name $pin]
    set cut [string last / $name]
    set outside [expr {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] - 1}]
    set row [list [string range $name 0 $cut-1] [string range $name $cut+1 end] [get_property $pin direction] $outside]
    foreach property $pin_properties {
        set value [get_property $pin $property]
        if {$value eq ""} {
            set value none
        }
        lappend row $value
    }
    puts $table [join $row \t]
}
close $table

# CLOCK ARRIVAL AT EACH TILE'S REGISTERS
# Midway between the early and late arrival of the rising edge, as the port budgets count it
set clock_table [open $reports/tile_clock.tsv w]
puts $clock_table "instance\tregisters\tmean_ps\tearliest_ps\tlatest_ps"
set arrivals {}
foreach pin $tile_clock_pins {
    set name [get_full_name $pin]
    set tile [string range $name 0 [string first / $name]-1]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict lappend arrivals $tile [list [expr {($early + $late) / 2.0}] $early $late]
}
foreach tile $tiles {
    if {![dict exists $arrivals $tile]} {
        error "flat_timing: no clocked register in $tile"
    }
    set times [dict get $arrivals $tile]
    set middles [lmap time $times {lindex $time 0}]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set earliest [tcl::mathfunc::min {*}[lmap time $times {lindex $time 1}]]
    set latest [tcl::mathfunc::max {*}[lmap time $times {lindex $time 2}]]
    puts $clock_table [format "%s\t%d\t%.2f\t%.2f\t%.2f" $tile [llength $times] $mean $earliest $latest]
}
close $clock_table
puts "flat_timing: $mode $corner done, [llength $tiles] tiles, [llength $tile_clock_pins] tile registers"
