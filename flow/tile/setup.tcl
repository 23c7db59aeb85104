# LIBRARIES AND WIRES OF EVERY TILE STAGE
set platform $::env(ASAP7_PLATFORM)
set build $::env(TILE_BUILD)
set_thread_count $::env(THREADS)

# SS times setup and placement; the view and report stages pick TT or FF by TILE_CORNER.
# A stage that repairs hold after the tree sets tile_corners to {SS FF} before sourcing this file.
set corner SS
if {[info exists ::env(TILE_CORNER)]} {
    set corner $::env(TILE_CORNER)
}
if {![info exists tile_corners]} {
    set tile_corners [list $corner]
}
set corner [lindex $tile_corners 0]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {[llength $tile_corners] > 1} {
    define_corners {*}$tile_corners
}
foreach library_corner $tile_corners {
    set corner_option {}
    if {[llength $tile_corners] > 1} {
        set corner_option [list -corner $library_corner]
    }
    foreach vt {LVT SLVT} {
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_220123.lib
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${library_corner}_nldm_220122.lib.gz
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${library_corner}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${library_corner}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${library_corner}_nldm_211120.lib.gz
    }
}

# Settings on the loaded design, called by each stage once it is read
proc tile_settings {} {
    global platform
    # Fractional-drive cells have poor pin access in this kit; flops without a scan twin stay out.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

    # The tile routes on M2 to M5; M1 holds the cells' pins and rails.
    set_routing_layers -signal M2-M5 -clock M4-M5

    source $platform/setRC.tcl
    # The clock will be routed on M5 (19 ohm/mm), not on the platform's assumed mix (51 ohm/mm).
    set_wire_rc -clock -layer M5
}
