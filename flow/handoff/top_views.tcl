# One corner is loaded per session: with several, every view would take the slow
# corner's clock-to-output and hide hold in the chip's own timing.
set top_corners [list $::env(HANDOFF_CORNER)]
source flow/top/libraries.tcl
set final $::env(TOP_FINAL)
set handoff $::env(HANDOFF_OUT)

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $tile_views/cpr_tile.lef
read_def $final/final.def

# PARASITICS
# The extraction handed over. The kit has one set of extraction rules, so it serves every corner.
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# Functional constraints without set_driving_cell, which the model would add into every
# arc, read after the tree so that the arcs hold the top's own clock latency
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# VIEWS
# The timer's setting for gates whose inputs share a net, which is laypnr's own command.
source tools/timing_model.tcl
set corner_name [string tolower $corner]
write_timing_model -library_name cpr_top_$corner_name $handoff/cpr_top_$corner_name.lib
if {$corner eq "SS"} {
    write_abstract_lef $handoff/cpr_top.lef
}
