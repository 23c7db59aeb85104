[power]
workload = "test=workload"         # the sustained run: two symbols per cycle at the reference phase-noise level

[[coverage.exclude]]
module = "cpr_rst_sync"
text = ["assign release_n = test_mode ? rst_n : release_stages[1];"]
reason = "test_mode is a static test input, low in every functional run; the reset bypass serves scan shift only"

[[coverage.exclude]]
module = "cpr_slip"
text = ["freq_average_sum > 34'sh0_7FFF_FFFF", "freq_average_sum < -34'sh0_8000_0000"]
reason = "the frequency average starts inside -2**31 to 2**31 - 256 (0 at reset, FREQ_INIT * 256 at int_clear) and each update moves it toward fw * 256, which lies in the same range, by at most the distance, so it never meets either rail; the model's test DetectorLimits.test_frequency_average_stays_inside_its_rails runs every B from both ends"

# The slip detector's arming by int_clear as release 1.1 had it: the release at a frequency
# word above pi/4 per pair counts a slip, which the freq and detect runs read as SLIP_COUNT.
[[fault]]
patch = "tests/faults/old_arming.patch"
fails = "bench"

# The integrator of release 1.2, which runs while the loop is out of lock: every run's loop
# updates before its first lock differ from the model's, and the reset_core run's restarts after
# a core reset can run away.
[[fault]]
patch = "tests/faults/integrator_unheld.patch"
fails = "bench"
