# HOLD MARGINS OF TWO KINDS OF PATH
# Sourced by the global-route stage before its hold repair, after the modes are read; the
# current mode is func and the margins are set again in shift.
#
# Input ports: in release 1.0 the block's long input nets (s_axis_*, up to 27 fF, from the
# pin to a buffer at the spine) read about 13 ps less hold routed than this stage's
# estimate, and the registers behind them had 35 ps more hold uncertainty. In release 1.1
# each input's buffer stands at its pin and the long net behind it is driven and repaired
# inside the block. Derived again on that layout, in trial builds of 1.1 whose repair here
# had left every path at its margin or more: with no extra margin the worst routed input
# path read +2.2 ps at FF in the flow's report (s_axis_tdata[33] into u_in.in_data[33]), and
# with 12 ps more it read +6.1 ps in one build and +1.4 ps in the next (s_axis_tdata[32]):
# the routed input paths lose up to about 20 ps against this stage's estimate. 24 ps more on
# the input registers covers that; these paths have about 500 ps of setup to spare.
# Tile outputs: the top's repairs see the tile's real output times, which come later than
# its budget lets them; the top's side of the res_sym hold budget read -3.3 ps (run
# signoff-1) while the flat path met.
# The registers that capture from an input port or a tile output get more hold uncertainty,
# so that the repair pads their paths; hold uncertainty does not touch setup.
set hold_uncertainty 8
set extra_hold_margin [dict create input 24 tile 15]
set hold_groups [dict create \
    input [get_ports s_axis_*] \
    tile [get_pins -of_objects [get_cells -filter "ref_name == cpr_tile"] -filter "direction == output"]]
foreach group {tile input} {
    set endpoints [get_fanout -from [dict get $hold_groups $group] -endpoints_only]
    set registers [get_cells -of_objects $endpoints -filter "ref_name =~ SDFH* || ref_name =~ DFF*"]
    set clock_pins [get_pins -of_objects $registers -filter "name == CLK"]
    if {[llength $clock_pins] == 0} {
        error "hold margins: no register captures from the $group group"
    }
    foreach mode {func shift} {
        set_mode $mode
        set_clock_uncertainty -hold [expr {$hold_uncertainty + [dict get $extra_hold_margin $group]}] $clock_pins
    }
    set_mode func
    puts "hold margins: [dict get $extra_hold_margin $group] ps more at [llength $clock_pins] registers ($group)"
}
