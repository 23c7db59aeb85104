source flow/tile/setup.tcl

read_db $build/scan_swap.odb
tile_settings

# WELL TAPS
# A tap every 25 um keeps each cell within the kit's 30 um of a tap along its wells.
set tap_distance 25
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2 follow the rows. Straps on M5 carry the supply across the rows and
# are the tile's power pins; the top joins them from M6, which it owns.
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# A VDD and a VSS strap every 5.4 um (100 sites) keeps the tile's share of static drop
# under 1 % and leaves over nine tenths of the M5 tracks to signals.
set strap_pitch 5.4
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

write_db $build/power_grid.odb
