source flow/top/libraries.tcl
read_db $out/6_place.odb
read_sdc constraints/cpr_top.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The same clock plan as the placement stage: tile clock pins lead by the tile's tree.
set tile_insertion $::env(TILE_INSERTION_PS)
set tile_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == cpr_tile"] -filter "name == clk"]
set_clock_latency [expr {-$tile_insertion}] $tile_clock_pins
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $out/7_report.txt w]

# PIPELINE STAGES BY REGISTER
# Cycles as in the specification's pipeline table, counted from the input register.
# The first pattern that matches a cell or port names its stage.
set stages {
    {"0 input register" {u_in.*}}
    {"1 derotation products" {u_derot.*}}
    {"2 broadcast register" {u_bcast.sym_in_*}}
    {"2 tile configuration bus" {u_bcast.tile_cfg_*}}
    {"3 tile input pins" {u_tile*/sym_in_* u_tile*/cfg_* u_tile*/rst_n}}
    {"8 tile output pins" {u_tile*/res_*}}
    {"tile scan pins" {u_tile*/scan_*}}
    {"9 tree levels 1 and 2" {u_reduce.slot*.level2* u_reduce.valid_level2*}}
    {"10 tree levels 3 and 4" {u_reduce.slot*.level4* u_reduce.valid_level4*}}
    {"11 tree level 5 and winning offsets" {u_reduce.win*}}
    {"11 offset table" {u_reduce.offset_table*}}
    {"12 pair error" {u_perr.*}}
    {"12 output pipe" {u_out.pipe_*}}
    {"13 output register" {u_out.*}}
    {"13 gain products" {u_loop.proportional* u_loop.integral* u_loop.product_valid*}}
    {"14 integrator and frequency word" {u_loop.integrator* u_loop.freq_word* u_loop.freq_valid*}}
    {"loop settings" {u_loop.*}}
    {"15 NCO phase" {u_nco.nco_phase* u_nco.phase_updated*}}
    {"15 NCO sine and cosine register" {u_nco.u_sincos.*}}
    {"12 lock detector" {u_slip.*_12*}}
    {"13 slip detector" {u_slip.*_13*}}
    {"14 slip and lock detectors" {u_slip.*}}
    {"setting switch" {switch_delay*}}
    {"configuration sequencer" {u_cfg.*}}
    {"APB slave" {u_apb.*}}
    {"clock-domain crossings" {u_cdc.*}}
    {"resets" {u_rst_sync_* tile_rst_n*}}
    {"port s_axis" {s_axis_*}}
    {"port m_axis" {m_axis_*}}
    {"APB ports" {p*}}
    {"test ports" {scan_* test_mode}}
    {"reset ports" {rst_n presetn}}
}

proc stage_of {name stages} {
    set cell [regsub {/[^/]+$} $name ""]
    foreach stage $stages {
        lassign $stage label patterns
        foreach pattern $patterns {
            if {[string match $pattern $name] || [string match $pattern $cell]} {
                return $label
            }
        }
    }
    return "other"
}

proc path_row {path_end stages} {
    set start [get_full_name [$path_end startpoint]]
    set end [get_full_name [$path_end pin]]
    # A path from a tile starts at its clock pin; the tile's output pin names the stage.
    if {[string match u_tile*/clk $start]} {
        set pins [lreverse [[$path_end path] pins]]
        set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start]
        set start [get_full_name [lindex $pins [expr {$index + 1}]]]
    }
    set slack [expr {[$path_end slack] * 1e12}]
    set arrival [expr {[$path_end data_arrival_time] * 1e12}]
    return [list $slack $arrival [stage_of $start $stages] [stage_of $end $stages] $start $end]
}

# OUTLINE AND CHANNELS
# The project's own checks of the aspect ratio and the plain channels; a failure of
# either stops the stage once its lines are in the report.
set die [$block getDieArea]
puts $report "OUTLINE"
puts $report [format "die %.3f x %.3f um, %d tiles" [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}] \
    $::env(N_TILES)]
set checks [list \
    [list aspect python3 scripts/check_aspect.py $out/6_place.def] \
    [list channels python3 scripts/check_channels.py $out/6_place.def --lef $tile_views/cpr_tile.lef]]
set failed {}
foreach check $checks {
    if {[catch {exec {*}[lrange $check 1 end]} lines]} {
        lappend failed [lindex $check 0]
    }
    puts $report $lines
}
if {[llength $failed] > 0} {
    close $report
    error "own checks failed: $failed"
}

# CELLS OF THE TOP
set counts [dict create tiles 0 taps 0 registers 0 buffers 0 logic 0 slvt 0]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {$master_name eq "cpr_tile"} {
        dict incr counts tiles
        continue
    }
    if {[string match TAPCELL* $master_name]} {
        dict incr counts taps
        continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match *_SL $master_name]} {
        dict incr counts slvt
    }
    if {[regexp {^(SDFH|DFF|ICG)} $master_name]} {
        dict incr counts registers
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        dict incr counts buffers
    } else {
        dict incr counts logic
    }
}
set top_cells [expr {[dict get $counts registers] + [dict get $counts buffers] + [dict get $counts logic]}]
puts $report "\nCELLS OF THE TOP (taps and tiles aside)"
puts $report [format "cells %d: registers and clock gates %d, buffers and inverters %d, logic %d" \
    $top_cells [dict get $counts registers] [dict get $counts buffers] [dict get $counts logic]]
puts $report [format "cell area %.1f um2, SLVT %d cells (%.1f %%), taps and end caps %d, tiles %d" \
    $area [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / $top_cells}] \
    [dict get $counts taps] [dict get $counts tiles]]

# SETUP AT SS
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
puts $report "\nSETUP AT $corner (placement, estimated wires, ideal clocks, tile pins ${tile_insertion} ps early)"
puts $report [format "WNS %.1f ps, TNS %.1f ps, failing endpoints %d" $wns $tns [sta::endpoint_violation_count max]]

# TEN WORST PATHS
set ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set rows {}
foreach path_end $ends {
    lappend rows [path_row $path_end $stages]
}
set rows [lrange [lsort -real -index 0 $rows] 0 9]
puts $report "\nTEN WORST PATHS (slack ps, arrival ps, start stage -> end stage, start -> end)"
foreach row $rows {
    lassign $row slack arrival start_stage end_stage start end
    puts $report [format "%8.1f %8.1f  %s -> %s\n                    %s -> %s" $slack $arrival $start_stage $end_stage $start $end]
}

# WORST PATH INTO EACH STAGE
puts $report "\nWORST PATH INTO EACH STAGE (slack ps, arrival ps, start stage, start -> end)"
set endpoints_of_stage [dict create]
foreach pin [concat [all_registers -data_pins] [get_pins -of_objects [get_cells -filter "ref_name == cpr_tile"] -filter "direction == input"] [all_outputs]] {
    set name [get_full_name $pin]
    dict lappend endpoints_of_stage [stage_of $name $stages] $pin
}
foreach stage $stages {
    set label [lindex $stage 0]
    if {![dict exists $endpoints_of_stage $label]} {
        continue
    }
    set ends [find_timing_paths -path_delay max -to [dict get $endpoints_of_stage $label] \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        puts $report [format "%-38s no timed path" $label]
        continue
    }
    lassign [path_row [lindex $ends 0] $stages] slack arrival start_stage end_stage start end
    puts $report [format "%-38s %8.1f %8.1f  from %s: %s -> %s" $label $slack $arrival $start_stage $start $end]
}
close $report

# FULL PATHS FOR THE RECORD
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $out/7_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/7_design_rules.txt
