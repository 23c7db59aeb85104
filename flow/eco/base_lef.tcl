# RELEASE 1.1'S TOP ABSTRACT
# The rebuilt 1.1 top written as an abstract the way flow/handoff/top_views.tcl writes the
# hand-off LEF, so that make handoff-unchanged can compare the patched top's abstract with it.
set platform $::env(ASAP7_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(TILE_VIEWS)/cpr_tile.lef
read_def $::env(BASE_LEF_DEF)
write_abstract_lef $::env(BASE_LEF_OUT)
