# LIBRARIES READ BY EVERY STAGE OF THE TOP
# The LEF views are read once, by the floorplan stage, and travel in the database.
set platform $::env(ASAP7_PLATFORM)
set out $::env(TOP_OUT)
set tile_views $::env(TILE_VIEWS)
set_thread_count $::env(THREADS)

# Setup is repaired and reported at the slow corner; the fast corner is for hold after the clock tree.
set corner SS
set tile_corner [string tolower $corner]

# LIBERTY
# LVT is the base flavour and is read first; SLVT is there for paths that need it.
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $tile_views/cpr_tile_${tile_corner}.lib

# CELL CHOICE
# Fractional-drive cells have poor pin access, and DFFHQx4 has no scan twin.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set_dont_use $barred_cells
