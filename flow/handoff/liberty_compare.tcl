# One level at one corner, timed either flat (its netlist and extraction) or as its
# timing model in a one-instance wrapper, under the same port constraints. Writes the
# port times and the clock latencies that the comparison reads.
set level $::env(COMPARE_LEVEL)
set corner $::env(COMPARE_CORNER)
set view $::env(COMPARE_VIEW)
set handoff $::env(HANDOFF_DIR)
set output $::env(COMPARE_OUT)
set corner_name [string tolower $corner]

# LIBERTY
set lib_dir $::env(ASAP7_PLATFORM)/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}

# DESIGN
# Flat: the level's netlist and extraction, the top's tiles by their own model as in its
# sign-off. Model: the level's model alone, its pins wired straight to the ports.
if {$view eq "flat"} {
    if {$level eq "cpr_top"} {
        read_liberty $handoff/cpr_tile_$corner_name.lib
    }
    read_verilog $handoff/$level.v
    link_design $level
    read_spef $handoff/$level.spef
} elseif {$view eq "model"} {
    read_liberty $handoff/${level}_$corner_name.lib
    read_verilog $::env(COMPARE_WRAPPER)
    link_design ${level}_model
} else {
    error "liberty_compare: unknown view $view"
}
read_sdc $::env(COMPARE_SDC)

# PORTS
# Inputs: worst setup and hold slack of the paths from the port. Outputs: latest and
# earliest arrival at the port, from the clock edge at the source.
set table [open $output w]
puts $table [join {kind name value_ps} \t]
proc number {value} { expr {$value eq "" || [string is double -strict $value] ? $value : ""} }
# Arrival at the end of the worst path to a port; empty where no path is timed
proc end_arrival {port side} {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    puts $table "setup\t$name\t[number [get_property $port slack_max]]"
    puts $table "hold\t$name\t[number [get_property $port slack_min]]"
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    puts $table "output_max\t$name\t[end_arrival $port max]"
    puts $table "output_min\t$name\t[end_arrival $port min]"
}

# RESET BOUND
# The flat view alone: each reset input's slack under the bound of the project's
# constraints, one clk period from the port with the clock latency ignored
if {$view eq "flat" && $::env(COMPARE_RESETS) ne ""} {
    foreach name $::env(COMPARE_RESETS) {
        set_max_delay -ignore_clock_latency $::env(COMPARE_RESET_BOUND) -from [get_ports $name]
        puts $table "reset_bound\t$name\t[number [get_property [get_ports $name] slack_max]]"
    }
}

# CLOCK LATENCY
# Without derates, which a model's clock tree arcs do not hold. Flat: earliest, mean and
# latest arrival of the level's own registers (clock gates aside), and the arrival and
# slew at each tile clock pin, to which the comparison adds the tile model's clock tree
# arcs for the tile's own registers. Model: the slew at its clock pin, at which its
# clock tree arcs are read.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {$view eq "model"} {
        set pin [get_pins u_model/[get_full_name [lindex [get_property $clock sources] 0]]]
        puts $table "clock_slew\t$clock_name\t[get_property $pin slew_max_rise]"
        continue
    }
    set early {}
    set late {}
    set middles {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell_name [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $cell_name]} {
            continue
        }
        if {$cell_name eq "cpr_tile"} {
            set name "$clock_name [get_full_name $pin]"
            puts $table "tile_arrival_min\t$name\t[get_property $pin arrival_min_rise]"
            puts $table "tile_arrival_max\t$name\t[get_property $pin arrival_max_rise]"
            puts $table "tile_slew_min\t$name\t[get_property $pin slew_min_rise]"
            puts $table "tile_slew_max\t$name\t[get_property $pin slew_max_rise]"
            continue
        }
        set min [get_property $pin arrival_min_rise]
        set max [get_property $pin arrival_max_rise]
        lappend early $min
        lappend late $max
        lappend middles [expr {($min + $max) / 2.0}]
    }
    if {![llength $middles]} {
        error "liberty_compare: no register on $clock_name"
    }
    puts $table "clock_earliest\t$clock_name\t[tcl::mathfunc::min {*}$early]"
    puts $table "clock_mean\t$clock_name\t[expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]"
    puts $table "clock_latest\t$clock_name\t[tcl::mathfunc::max {*}$late]"
    puts $table "clock_registers\t$clock_name\t[llength $middles]"
}
close $table
puts "liberty_compare: $level $corner $view done"
