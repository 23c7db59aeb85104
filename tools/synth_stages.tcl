# STAGES FOR THE EQUIVALENCE CHECK
# The flow's synthesis script, named by the first word, runs unchanged; its synthesize call
# also writes the inner stages, which do not change the netlist.
rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain {*}$args -stages $::env(SYNTH_STAGES)
}

source [lindex $argv 0]
