source flow/top/libraries.tcl
read_db $out/2_pins.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under the cells, M5 straps where there are rows, and the mesh on M8 and
# M9 over the whole die. Signals keep M1 to M7; M8 and M9 carry power alone.
# The M8 and M9 pitch puts a strap of each rail in every 12 um channel, so the row pieces
# there reach the mesh; the block's supply pins are the M9 straps. M9 carries the bumps'
# current across the die at twice M8's density: with both at 10.8 um, sign-off read 3.5 %
# of static drop at the tile pins (top-route-2). M9 has no vias below M8 to make room for,
# so the denser straps cost no signal track.
set rail_pitch 0.54
set strap_pitch 5.4
set mesh_width 1.6
set mesh_pitch 10.8
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set top_mesh_pitch 5.4
set top_mesh_spacing [expr {$top_mesh_pitch / 2 - $mesh_width}]
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $top_mesh_spacing -pitch $top_mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The kit's V6 spacing needs the cut pitch widened in stacks through M6 and M7, and the
# M8 to M9 arrays need it for the GDS's wires.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILE GRID
# Each tile's M5 supply pins join the M8 straps that cross it.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells cpr_tile -halo {2 2 2 2}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen

# CHECKS
# Every tile and every row must reach the mesh.
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/3_pdn.odb
