# Setup is repaired at SS and hold at FF, so both corners are loaded.
set top_corners {SS FF}
source flow/top/libraries.tcl
read_db $out/6_place.odb
read_sdc constraints/cpr_top.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
# Clock wires go on M4 to M7, not on the platform's assumed mix (51 ohm/mm).
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# TRUNK PATH
# Found from the layout: the clock port, the soft blockage that keeps the south margin's
# rows for the trunk, and the spine between the tiles' facing edges. The trunk runs from
# the port along the middle of that margin to the spine's centre line, then north to the
# middle of the die, where the two trees start.
set clock_term [$block findBTerm clk]
set port_box [[lindex [$clock_term getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

set trunk_band {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set trunk_band [$blockage getBBox]
    }
}
if {$trunk_band eq ""} {
    error "no soft blockage marks the trunk's margin"
}
set band_y [expr {([$trunk_band yMin] + [$trunk_band yMax]) / 2}]

set spine_x0 0
set spine_x1 [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cpr_tile"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set spine_x0 [expr {max($spine_x0, [$box xMax])}]
    } else {
        set spine_x1 [expr {min($spine_x1, [$box xMin])}]
    }
}
set spine_x [expr {($spine_x0 + $spine_x1) / 2}]
set root_y [expr {[[$block getDieArea] yMax] / 2}]
puts [format "trunk: port at x %.2f um, margin at y %.2f um, spine %.2f to %.2f um, root at (%.2f, %.2f) um" \
    [expr {$port_x / double($dbu)}] [expr {$band_y / double($dbu)}] [expr {$spine_x0 / double($dbu)}] \
    [expr {$spine_x1 / double($dbu)}] [expr {$spine_x / double($dbu)}] [expr {$root_y / double($dbu)}]]

# TRUNK BUFFERS
# A strong buffer at the port and then one every step along the path. A buffer's own
# delay is most of a stage here, so the steps are long: at 100 um each buffer drives about
# 18 fF of M6 or M7 wire, for an edge well inside the clock slew limit.
set trunk_step 100.0
set trunk_cell BUFx16f_ASAP7_75t_L
set points [list [list $port_x $band_y]]
set legs [list [list $port_x $band_y $spine_x $band_y] [list $spine_x $band_y $spine_x $root_y]]
set carried 0.0
foreach leg $legs {
    lassign $leg x0 y0 x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set position [expr {$trunk_step - $carried}]
    while {$position < $length} {
        set share [expr {$position / $length}]
        lappend points [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
        set position [expr {$position + $trunk_step}]
    }
    set carried [expr {$length - ($position - $trunk_step)}]
}
lappend points [list $spine_x $root_y]

set clock_net [$clock_term getNet]
set sinks [$clock_net getITerms]
set trunk_master [$db findMaster $trunk_cell]
set trunk_nets [list [$clock_net getName]]
set feed $clock_net
set index 0
foreach point $points {
    set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$index]
    lassign $point x y
    $buffer setLocation [expr {$x - [$trunk_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block clock_trunk_net_$index]
    $feed setSigType CLOCK
    [$buffer findITerm Y] connect $feed
    lappend trunk_nets [$feed getName]
    incr index
}
puts "trunk: $index buffers of $trunk_cell, [llength $points] points"

# TAPS
# The trunk's end feeds two taps: one for the 16 tiles' clock pins and one for the
# spine's registers and clock gates, so each tree is built and timed on its own.
set tap_master [$db findMaster $trunk_cell]
set taps [dict create]
foreach tap {tiles registers} offset {-3.0 3.0} {
    set buffer [odb::dbInst_create $block $tap_master clock_tap_$tap]
    $buffer setLocation [expr {$spine_x + round($offset * $dbu)}] [expr {$root_y + round(2.0 * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block clock_$tap]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    dict set taps $tap $net
}
set moved [dict create tiles 0 registers 0]
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match clock_trunk_* [$inst getName]]} {
        continue
    }
    set tap [expr {[[$inst getMaster] getName] eq "cpr_tile" ? "tiles" : "registers"}]
    $iterm disconnect
    $iterm connect [dict get $taps $tap]
    dict incr moved $tap
}
puts "taps: [dict get $moved tiles] tile clock pins, [dict get $moved registers] register and clock-gate pins"

# Trunk buffers are legalised once and then held.
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_t* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# TRUNK RULE
# Double spacing on M6 and M7. Double width is not legal on these layers: the kit's width
# table steps from 0.032 um straight to 0.16 um, and its deck bars an even multiple of the
# least width (rule M6.W.3).
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]

# TREES
# The trunk and its taps are held, and the tree builder works from the taps down. It is
# given the clocks, not a list of tap nets: with a list it builds each clock gate's net as
# a tree of its own and balances none of them against the rest (262 ps of spread at SS).
foreach name $trunk_nets {
    set_dont_touch [get_nets $name]
}
foreach inst [$block getInsts] {
    if {[string match clock_t* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set tree_skew 30
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -max_skew $tree_skew -apply_ndr none

# PCLK'S FIRST STAGE AT ITS PIN
# The tree builder puts pclk's root buffer where its sinks pull it: 13.7 um from the pin in
# one build, 73.2 um in the next, once the APB inputs' buffers held the rows at the pins.
# The block's timing model lumps the net at a pin onto the parent's driver, so the root
# buffer is moved beside the pin, legalised and held; every sink's arrival moves alike.
# pclk_root_reach is the farthest the legalised buffer may stand from the pin.
set pclk_root_reach 20.0
set pclk_term [$block findBTerm pclk]
set pclk_loads [[$pclk_term getNet] getITerms]
if {[llength $pclk_loads] != 1} {
    error "pclk drives [llength $pclk_loads] pins, not one root buffer"
}
set pclk_root [[lindex $pclk_loads 0] getInst]
set pin_box [[lindex [$pclk_term getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_master [$pclk_root getMaster]
$pclk_root setLocation [expr {$pin_x - [$root_master getWidth] / 2}] \
    [expr {$pin_y - [$root_master getHeight] - round(1.0 * $dbu)}]
$pclk_root setPlacementStatus PLACED
detailed_placement
$pclk_root setPlacementStatus FIRM
set root_box [$pclk_root getBBox]
set root_distance [expr {(abs(([$root_box xMin] + [$root_box xMax]) / 2 - $pin_x) \
    + abs(([$root_box yMin] + [$root_box yMax]) / 2 - $pin_y)) / double($dbu)}]
puts [format "pclk root: %s %.2f um from its pin" [$pclk_root getName] $root_distance]
if {$root_distance > $pclk_root_reach} {
    error "pclk root: [$pclk_root getName] stands $root_distance um from its pin"
}

# PORT BUDGETS AFTER THE TREE
# The SDC read again counts the port delays from the mean arrival of the built tree.
read_modes
estimate_parasitics -placement

# ONE CLOCK FOR BOTH LEVELS
# The spine's registers must see the clock when the tiles' registers do: TILE_INSERTION_PS
# after the tile clock pins. Delay buffers go between the register tap and its tree until
# the mean arrivals at SS meet within half a buffer; if the tiles are the later branch,
# they go on the tile tap instead.
set tile_insertion $::env(TILE_INSERTION_PS)
if {$tile_insertion eq ""} {
    error "TILE_INSERTION_PS is empty: the tile's clock report was not found"
}
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}
proc arrival_gap {tile_insertion} {
    set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == cpr_tile"] -filter "name == clk"]
    set register_pins {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[get_property [get_property $pin instance] ref_name] ne "cpr_tile"} {
            lappend register_pins $pin
        }
    }
    return [expr {[mean_arrival $tile_pins] + $tile_insertion - [mean_arrival $register_pins]}]
}
# A BUFx4 with its short wire adds about 29 ps at SS.
set delay_cell BUFx4_ASAP7_75t_L
set delay_step 15.0
set delays 0
foreach tap {tiles registers} {
    unset_dont_touch [get_cells clock_tap_$tap]
}
for {set round 0} {$round < 12} {incr round} {
    set gap [arrival_gap $tile_insertion]
    puts [format "balance: tile pins + %.1f ps lead the spine's registers by %.1f ps" $tile_insertion $gap]
    if {abs($gap) < $delay_step} {
        break
    }
    set late_tap [expr {$gap > 0 ? "clock_registers" : "clock_tiles"}]
    set driver [get_pins -of_objects [get_nets $late_tap] -filter "direction == output"]
    set tap_buffer [get_property $driver instance]
    set tap_box [[$block findInst [get_full_name $tap_buffer]] getBBox]
    insert_buffer -buffer_cell $delay_cell -net $late_tap -buffer_name clock_delay_$round \
        -net_name clock_delay_net_$round -location [list [expr {[$tap_box xMin] / double($dbu)}] \
        [expr {[$tap_box yMin] / double($dbu)}]]
    incr delays
    detailed_placement
    estimate_parasitics -placement
}
puts "balance: $delays delay buffers"

# TILE PORT BUDGETS
# Taken from the balanced tree, so repairs meet each tile port path at the tile's budget.
source flow/top/tile_budgets.tcl

# LONG WIRES
# Sign-off's extraction read 460 to 530 ps of slew, over the 320 ps limit, at the far end
# of a 234 um net that an INVx1 drove up the spine, where the flow's estimate read 205 ps
# (top-route-2 and 3). Wires are cut at 120 um while no net is routed yet.
set longest_wire 120
repair_design -max_wire_length $longest_wire -slew_margin 20
detailed_placement

# TIMING REPAIR
# Setup with SLVT allowed, as in placement; hold with LVT alone, because a hold buffer
# only needs delay. Both modes at both corners: SS binds setup and FF hold. Routed wires take 10 to 20 ps from the placement's estimate,
# and flat timing reads hold 4 to 6 ps worse than the tile alone.
set setup_margin 20
set hold_margin 15
set fast_cells [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set_dont_use $fast_cells
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $fast_cells
set_dont_use $barred_cells
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
set clock_report [open $out/8_clock.txt w]
foreach clock_corner {SS FF} {
    with_output_to_variable text {report_clock_latency -clock clk -corner $clock_corner -digits 1}
    puts $clock_report "corner $clock_corner\n$text"
}
puts $clock_report [format "tile insertion %.1f ps, gap after balancing %.1f ps, %d delay buffers" \
    $tile_insertion [arrival_gap $tile_insertion] $delays]
close $clock_report

write_db $out/8_clock.odb
write_def $out/8_clock.def
