source flow/top/libraries.tcl
read_db $out/5_ports.odb
read_sdc constraints/cpr_top.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# CLOCK PLAN BEFORE THE TREE
# The top's tree will delay the spine's flops by the tile's own insertion delay, so both
# levels see one clock (specification, clocking). With ideal clocks the same is had by
# letting each tile's clock pin lead the spine's registers by the tree delay that the
# tile's Liberty arcs hold: none while the views come from the tile's placement.
set tile_insertion $::env(TILE_INSERTION_PS)
set tile_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == cpr_tile"] -filter "name == clk"]
set_clock_latency [expr {-$tile_insertion}] $tile_clock_pins

# TILE PORT BUDGETS
# Repairs meet each tile port path at the tile's budget, not only through its view.
source flow/top/tile_budgets.tcl

# DESIGN RULES
# LVT only: slew, load and fanout repairs need no speed. scan_en is under case analysis,
# which repair leaves alone unless told, so -case_ports gives it its buffer tree.
set fast_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $fast_cells
estimate_parasitics -placement
repair_design -case_ports
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# SPARE CELLS
# Twenty-two clusters (flow/spares.tcl), about 1.1 % of the top's cells: twenty over the
# spine's rows, two columns of ten from south to north, where the top's logic sits, and two
# in the port margin beside the symbol input pins, for a change at a port. The margin clusters
# have no flop: a port's path holds no register between its pin and the spine, and a flop
# there would need a clock branch 150 um from the spine's tree. They come after
# the tie cells are split, since each cluster keeps one tie cell for all its inputs, and
# before the detailed placement that legalises them.
source flow/spares.tcl
source $out/floorplan.tcl
set block [ord::get_db_block]
set spare_points {}
lassign $floorplan_spine x0 y0 x1 y1
set spine_spare_rows 10
foreach share {0.3 0.7} {
    for {set row 0} {$row < $spine_spare_rows} {incr row} {
        lappend spare_points [list [expr {$x0 + $share * ($x1 - $x0)}] \
            [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $spine_spare_rows}]]
    }
}
insert_spares $spare_points
set margin_points {}
dict for {side box} $floorplan_port_margins {
    lassign $box x0 y0 x1 y1
    foreach share {0.2 0.8} {
        lappend margin_points [list [expr {($x0 + $x1) / 2}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
}
insert_spares $margin_points 0
detailed_placement

# SETUP REPAIR AT SS
# LVT first. SLVT is freed only once LVT has done what it can, because SLVT may be at
# most 32 % of the cells (specification, targets).
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
unset_dont_use $fast_cells
set_dont_use $barred_cells
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring

# CHECKS
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out/6_place.odb
write_def $out/6_place.def
