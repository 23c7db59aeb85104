# laypnr's own setting, read by flow/handoff/top_views.tcl before write_timing_model.
# Time the inputs of a gate that share one net one at a time, as the sign-off timer and
# OpenSTA do. With laypnr's default (joint switching) a gate whose inputs share a net was
# timed as if they switched together, and the top's APB input arcs came out up to 17 ps
# tighter than flat timing (run handoff-3); with it off they agreed within 1.13 ps.
set joint_inputs 0
set_joint_inputs $joint_inputs
