# Setup is repaired at SS and hold at FF, so both corners are loaded.
set tile_corners {SS FF}
source flow/tile/setup.tcl

read_db $build/place.odb
tile_settings
read_sdc $build/flow.sdc

# SPARE CELLS
# Twelve clusters (flow/spares.tcl), 180 cells, about 1.2 % of the tile's cells, on a 4 by 3
# grid over the core, so that every cell of the tile has spares within about 11 um. They come
# after the placement stage, which is then release 1.0's own, and are legalised among the
# placed cells before the tree is built.
source flow/spares.tcl
set spare_columns 4
set spare_rows 3
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_points {}
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        lappend spare_points [list \
            [expr {([$core xMin] + ($column + 0.5) * [$core dx] / $spare_columns) / double($dbu)}] \
            [expr {([$core yMin] + ($row + 0.5) * [$core dy] / $spare_rows) / double($dbu)}]]
    }
}
insert_spares $spare_points
detailed_placement

# LOGIC KEPT
# Release 1.1 changes the tile's logic only by buffers and sizes (a base-layer revision):
# the repairs from here on rebuild no cones of logic. Release 1.0 rebuilt none after the
# placement stage either.
set_opt_config -keep_logic 1

# CLOCK TREE
# BUFx12 drives the tree from the pin at the middle of the spine edge; smaller buffers
# drive the leaf clusters. The skew bound keeps the tree from spending skew on timing.
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set tree_skew 20
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
    -max_skew $tree_skew -apply_ndr none

# TRUNK RULE
# Nets that reach no register or clock gate are the trunk, and get double spacing on M4
# and M5. Double width is not legal there: the kit's width table on M4 and M5 steps from
# 0.024 um straight to 0.12 um, and the router writes any width between as a taper.
create_ndr -name clock_trunk -spacing {M4:M5 *2}
set block [ord::get_db_block]
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            set master [[$iterm getInst] getMaster]
            if {![regexp {^BUF} [$master getName]]} {
                set leaf 1
                break
            }
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "cts: $trunk_nets trunk nets on the double-spacing rule"

# PORT BUDGETS AFTER THE TREE
# The SDC read again counts the port delays from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $build/flow.sdc
estimate_parasitics -placement

# TIMING REPAIR
# Routed wires take 10 to 20 ps from the placement's estimate on the window-sum adders,
# and in flat timing the top's derated clock trunk launches the tile's outputs up to
# 17 ps after their mean, so the outputs keep 35 ps.
set setup_margin 35
# Flat timing of the whole block read hold inside a hardened block 4 to 6 ps worse than
# the block alone, so hold is repaired to 10 ps over the 8 ps uncertainty.
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
# Insertion delay at each corner, derates in, on placement estimates of the wires
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
file mkdir $build/reports
set clock_report [open $build/reports/cts_clock.txt w]
foreach corner {SS FF} {
    with_output_to_variable text {report_clock_latency -clock clk -corner $corner -digits 1}
    puts $clock_report "corner $corner\n$text"
}
close $clock_report

write_db $build/cts.odb
write_def $build/cts.def
