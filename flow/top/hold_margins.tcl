# HOLD MARGINS OF TWO KINDS OF PATH
# Sourced by the global-route stage before its hold repair, after the modes are read; the
# current mode is func and the margins are set again in shift.
#
# Input ports: the block's long input nets (s_axis_*, up to 27 fF) read about 13 ps less
# hold routed than this stage's estimate: -1.1 ps at s_axis_tdata[41] into u_in.in_data[41]
# after repair with a 12 ps margin (the flow of run signoff-2).
# Tile outputs: the top's repairs see the tile's real output times, which come later than
# its budget lets them; the top's side of the res_sym hold budget read -3.3 ps (run
# signoff-1) while the flat path met.
# The registers that capture from an input port or a tile output get more hold uncertainty,
# so that the repair pads their paths; hold uncertainty does not touch setup. The input
# registers get more: with 15 ps the same path still read +2.9 ps routed (its register's
# clock arrives later routed than estimated), and a port path has hundreds of ps of setup
# to spare (input delay 376 ps).
set hold_uncertainty 8
set extra_hold_margin [dict create input 0 tile 15]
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
