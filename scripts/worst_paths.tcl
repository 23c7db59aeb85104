# Worst paths of one level (cpr_tile, cpr_top or flat) in one mode at one corner, for
# scripts/worst_paths.py. A level is read as its sign-off reads it, in the static timer
# (sta): the netlist and extraction of its sign-off run, the kit's Liberty, the tile's
# view at the top, and the mode's SDC. Flat timing is the flat flow's own session in the
# layout tool, on the files of make flat-timing. Writes WORK/LEVEL_MODE_CORNER.rpt, the
# expanded report of the worst paths, and then WORK/LEVEL_MODE_CORNER.txt, the session's
# inputs and worst slack.
set level $::env(WORST_LEVEL)
set mode $::env(WORST_MODE)
# One corner per session, so that a generated clock's latency is that corner's alone
set corner $::env(WORST_CORNER)
set work $::env(WORST_WORK)
file mkdir $work

# SESSION
if {$level eq "flat"} {
    # The flat flow's own session, which reads FLAT_TILE_NETLIST, FLAT_TILE_SPEF,
    # FLAT_TOP_NETLIST and FLAT_TOP_SPEF. Its reports go to WORK/flat.
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_OUT) $work/flat
    source scripts/flat_timing.tcl
    set inputs [list netlist $tile_netlist parasitics $tile_spef netlist $top_netlist \
        parasitics $top_spef constraints $sdc]
} else {
    if {$level eq "cpr_tile"} {
        set netlist $::env(WORST_TILE_NETLIST)
        set spef [string map [list CORNER $corner] $::env(WORST_TILE_SPEF)]
    } elseif {$level eq "cpr_top"} {
        set netlist $::env(WORST_TOP_NETLIST)
        set spef [string map [list CORNER $corner] $::env(WORST_TOP_SPEF)]
    } else {
        error "worst_paths: unknown level $level"
    }
    set sdc constraints/$level.$mode.sdc
    set inputs [list netlist $netlist parasitics $spef constraints $sdc]
    set sequential_dir ""
    if {$mode eq "shift"} {
        set sequential_dir $::env(WORST_GATE_LIBERTY)
    }
    foreach input [list $netlist $spef $sdc] {
        if {![file readable $input]} {
            error "worst_paths: $input is missing"
        }
    }

    # The tiles are read at the top as their Liberty view of this corner.
    source flow/kit_liberty.tcl
    if {$level eq "cpr_top"} {
        set view $::env(TILE_VIEWS)/cpr_tile_[string tolower $corner].lib
        read_liberty $view
        lappend inputs view $view
    }
    read_verilog $netlist
    link_design $level
    read_spef $spef

    # Every driver that reaches a load must be annotated, as the flat session checks too.
    # Fill, decap and tap cells have no Liberty view and link as empty boxes.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [get_pins -quiet [string map {\\ {}} $name]]
        if {![llength $pin]} {
            set pin [get_ports -quiet [string map {\\ {}} $name]]
        }
        if {![llength $pin]} {
            error "worst_paths: unannotated driver $name not found"
        }
        # A pin with no net at all gives NULL.
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            error "worst_paths: loaded driver $name has no parasitics"
        }
    }

    # Read after the tree, so the port delays count from the mean clock arrival.
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# The kit's Liberty, or run-time copies of it in scan shift
foreach library [get_libs *] {
    set file [get_property $library filename]
    if {[info exists view] && $file eq $view} {
        continue
    }
    if {[info exists sequential_dir] && $sequential_dir ne $lib_dir && [file dirname $file] eq $sequential_dir} {
        lappend inputs liberty_copy $file
    } else {
        lappend inputs liberty $file
    }
}

# PATHS
# Setup at SS and hold at FF. Five paths of each path group, each to its own endpoint,
# with the clock paths expanded; the worst across groups are picked from them. Times in
# the kit's unit (ps), three digits so that the parts of a path add up to its arrival.
set check [dict get {SS max FF min} $corner]
set name ${level}_${mode}_$corner
report_checks -path_delay $check -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pin slew capacitance fanout} -digits 3 \
    > $work/$name.rpt

# SESSION RECORD
# Written last, so that it stands only when the report is complete.
set timer [info nameofexecutable]
set record [open $work/$name.txt.part w]
puts $record "level $level"
puts $record "mode $mode"
puts $record "corner $corner"
puts $record "check $check"
puts $record "timer [file tail $timer] [lindex [exec $timer -version] 0]"
puts $record "timer_sta [sta::version]"
puts $record "report $work/$name.rpt"
puts $record "worst_slack_ps [format %.3f [worst_slack -$check]]"
foreach {role file} $inputs {
    puts $record "input $role $file"
}
close $record
file rename -force $work/$name.txt.part $work/$name.txt
puts "worst_paths: $level $mode $corner done"
