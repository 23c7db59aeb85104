# TILE PORT BUDGETS
# The tile's Liberty view holds its real pin timing, which beats its budgets, so repairs that
# see only the view spend the tile's share of a port path: top-route-6 missed the top's side
# of the res_wsum budget by 2.5 ps while the flat path met (run flat-6). Each tile pin is
# therefore also timed at its budget, counted from the mean clock at the tile's registers,
# TILE_INSERTION_PS after the midpoint of the early and late arrival at its clock pin. Only
# late times are set, so hold is still timed on the view. A stage sources this file once its
# clock is final.

# BUDGETS OF THE TILE
# Read from the tile's own constraints, which its sign-off holds.
set budget_file constraints/cpr_tile.func.sdc
set handle [open $budget_file]
set budget_text [read $handle]
close $handle
set tile_budget [dict create]
foreach {name pattern} {
    period {^set clk_period (\d+)\s*$}
    setup_uncertainty {^set_clock_uncertainty -setup (\d+) }
    input_share {^set input_budget \[expr \{round\(([0-9.]+) \* \$clk_period\)\}\]\s*$}
    output_share {^set output_budget \[expr \{round\(([0-9.]+) \* \$clk_period\)\}\]\s*$}
    scan_share {^set scan_budget \[expr \{round\(([0-9.]+) \* \$clk_period\)\}\]\s*$}
} {
    if {[regexp -all -line $pattern $budget_text] != 1} {
        error "tile budgets: $budget_file has no single line for the $name"
    }
    regexp -line $pattern $budget_text -> value
    dict set tile_budget $name $value
}
set budget_period [dict get $tile_budget period]
set budget_uncertainty [dict get $tile_budget setup_uncertainty]
set input_budget [expr {round([dict get $tile_budget input_share] * $budget_period)}]
set scan_budget [expr {round([dict get $tile_budget scan_share] * $budget_period)}]
set output_budget [expr {round([dict get $tile_budget output_share] * $budget_period)}]

if {$::env(TILE_INSERTION_PS) eq ""} {
    error "tile budgets: TILE_INSERTION_PS is empty, the tile's clock report was not found"
}
set budget_insertion $::env(TILE_INSERTION_PS)

# PINS AT THEIR BUDGETS
# Setup is repaired at the first corner, so a built tree's arrival at each clock pin is read
# there. The strap and the scan enable are static and get no budget.
set scene_option {}
if {[llength $top_corners] > 1} {
    set scene_option [list -scene $corner]
}
set tree_built [get_property [get_clocks clk] is_propagated]
set budget_tiles 0
set budget_means {}
foreach tile [get_cells -filter "ref_name == cpr_tile"] {
    set clock_pin [get_pins -of_objects $tile -filter "name == clk"]
    if {$tree_built} {
        with_output_to_variable arrival_text {report_arrival {*}$scene_option -digits 3 $clock_pin}
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival_text -> early late]} {
            error "tile budgets: no rising clk arrival at [get_full_name $clock_pin]"
        }
        # An output's delay counts from the late clock at the pin, so that it follows the
        # clock at each corner, less half the spread to count from the midpoint. A launch at
        # a reference pin gets no credit for the clock path that it shares with the capture,
        # as flat timing gives, so outputs are held 17 to 27 ps tighter than the split.
        set half_spread [expr {($late - $early) / 2.0}]
        set output_ready [expr {$budget_insertion - $half_spread + $budget_period - $output_budget - $budget_uncertainty}]
        set reference [list -reference_pin $clock_pin]
    } else {
        # Before the tree the stage gives each tile clock pin a latency of -TILE_INSERTION_PS,
        # so the tile's registers see the ideal edge.
        set early [expr {-$budget_insertion}]
        set late $early
        set output_ready [expr {$budget_period - $output_budget - $budget_uncertainty}]
        set reference {}
    }
    set_input_delay -clock clk {*}$reference -max $output_ready [get_pins -of_objects $tile -filter "direction == output"]

    # An input's time is fixed at the setup corner. A capture at a reference pin would take
    # that credit, which the split does not give the top side.
    set mean_register [expr {($early + $late) / 2.0 + $budget_insertion}]
    lappend budget_means $mean_register
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
        set name [get_property $pin name]
        if {$name eq "clk" || $name eq "scan_en" || [string match tile_id* $name]} {
            continue
        }
        set budget [expr {[string match scan_in* $name] ? $scan_budget : $input_budget}]
        set_output_delay -clock clk -max [expr {$budget_period - $budget_uncertainty - $mean_register - $budget}] $pin
    }
    incr budget_tiles
}
if {$budget_tiles == 0} {
    error "tile budgets: no cpr_tile instance"
}
puts [format "tile budgets: %d tiles, outputs ready %d ps and inputs needed %d ps (scan %d ps) after the mean register clock, at %.1f to %.1f ps" \
    $budget_tiles [expr {$budget_period - $output_budget - $budget_uncertainty}] $input_budget $scan_budget \
    [tcl::mathfunc::min {*}$budget_means] [tcl::mathfunc::max {*}$budget_means]]
