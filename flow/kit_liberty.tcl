# KIT LIBERTY OF ONE CORNER FOR THE STATIC TIMER
# The LVT and SLVT files of $corner, read with no LEF. A session of scan shift sets
# sequential_dir to run-time copies of the sequential files. The kit's clock gates carry
# a condition on their falling clock arc, and with the test enable held at 1 the timer
# takes it as constant and passes no clock through the gate. The copies leave it out.
set lib_dir $::env(ASAP7_PLATFORM)/lib/NLDM
if {![info exists sequential_dir] || $sequential_dir eq ""} {
    set sequential_dir $lib_dir
}
foreach vt {LVT SLVT} {
    read_liberty $sequential_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
