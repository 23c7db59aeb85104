# LIBRARIES AND WIRES OF EVERY TILE STAGE
set platform $::env(ASAP7_PLATFORM)
set build $::env(TILE_BUILD)
set_thread_count $::env(THREADS)

# SS times setup and placement; the view stage picks TT or FF by TILE_CORNER.
set corner SS
if {[info exists ::env(TILE_CORNER)]} {
    set corner $::env(TILE_CORNER)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach vt {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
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
