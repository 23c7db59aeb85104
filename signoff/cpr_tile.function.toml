[power]
workload = "test=qam"              # a valid pair in every cycle, as in the top's sustained workload
