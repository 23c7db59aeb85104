# TILE TIMING MODELS FOR THE HAND-OFF
# Written from the extraction handed over (sign-off's), as the top's are: the tile flow's
# own views, which the top's flow and sign-off read, come from the flow's extraction, and
# on release 1.1's tile they differed from flat timing with sign-off's extraction by up to
# 3.45 ps (cfg_cos[10] input setup at SS). One corner is loaded per session: with several,
# every view would take the slow corner's clock-to-output and hide hold at the parent.
source flow/tile/setup.tcl

read_db $::env(HANDOFF_TILE_DB)
tile_settings
read_spef $::env(HANDOFF_SPEF)
# Functional constraints without set_driving_cell, which the model would add into every
# arc, read after the tree so that the arcs hold the tile's own clock latency
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set corner_name [string tolower $corner]
write_timing_model -library_name cpr_tile_$corner_name $::env(HANDOFF_OUT)/cpr_tile_$corner_name.lib
