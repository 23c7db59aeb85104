[power]
workload = "test=workload"         # the sustained run: two symbols per cycle at the reference phase-noise level

[[coverage.exclude]]
module = "cpr_rst_sync"
text = ["assign release_n = test_mode ? rst_n : release_stages[1];"]
reason = "test_mode is a static test input, low in every functional run; the reset bypass serves scan shift only"
