# LIBRARIES READ BY EVERY STAGE OF THE TOP
# The LEF views are read once, by the floorplan stage, and travel in the database.
set platform $::env(ASAP7_PLATFORM)
set out $::env(TOP_OUT)
set tile_views $::env(TILE_VIEWS)
set_thread_count $::env(THREADS)

# Setup is repaired and reported at the slow corner. A stage that repairs hold after the
# clock tree sets top_corners to {SS FF} before sourcing this file, and one that reads the
# tiles' own netlists sets flat_tiles, so that their Liberty view is left out.
if {![info exists top_corners]} {
    set top_corners {SS}
}
set corner [lindex $top_corners 0]
set tile_corner [string tolower $corner]
if {[llength $top_corners] > 1} {
    define_corners {*}$top_corners
}

# LIBERTY
# LVT is the base flavour and is read first; SLVT is there for paths that need it.
# The files of each corner are kept in corner_libraries for scenes of a second mode.
set lib_dir $platform/lib/NLDM
set corner_libraries [dict create]
foreach library_corner $top_corners {
    set corner_option {}
    if {[llength $top_corners] > 1} {
        set corner_option [list -corner $library_corner]
    }
    set files {}
    foreach vt {LVT SLVT} {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_220123.lib
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${library_corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${library_corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${library_corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${library_corner}_nldm_211120.lib.gz
    }
    if {![info exists flat_tiles]} {
        lappend files $tile_views/cpr_tile_[string tolower $library_corner].lib
    }
    foreach file $files {
        read_liberty {*}$corner_option $file
    }
    dict set corner_libraries $library_corner $files
}

# CELL CHOICE
# Fractional-drive cells have poor pin access, and DFFHQx4 has no scan twin.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set_dont_use $barred_cells

# TIMING MODES
# Both modes' constraints after the clock tree: functional first, so that its scenes keep
# the corners above and commands that name no scene time it; scan shift gets a scene at
# each corner, so that repairs see its hold checks too (the reset inputs are timed there).
proc read_modes {} {
    global top_corners corner_libraries
    set ::clock_tree_built 1
    read_sdc -mode func constraints/cpr_top.func.sdc
    read_sdc -mode shift constraints/cpr_top.shift.sdc
    foreach library_corner $top_corners {
        define_scene shift_$library_corner -mode shift -liberty [dict get $corner_libraries $library_corner]
    }
    set_mode func
}
