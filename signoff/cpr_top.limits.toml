# cpr_top: the specification's limits for the whole block.
kind = "block"
kit = "asap7"
cells = 36000                      # ceiling: twice the top's own estimate of 18,000 cells (tiles are hardened)

[limits]
ir_drop_pct = 3                    # static drop within 3% per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 for power

[timing]
max_delay_ns = 0.941               # crossings and asynchronous inputs bounded to one core clock period

# Clocks: for each key the first matching entry binds, so the shift entry comes first.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]    # hold, setup

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941                  # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0                   # APB at 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.028]

# Port budgets, counted from the mean clock arrival at the registers. The first matching entry binds.
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.376]            # from the equalizer

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
output_ns = [0.0, 0.470]           # to the demapper

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]              # APB, each way
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]            # test ports, where timed in functional mode: half the period each way
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]              # every port in scan shift: half of the 10 ns shift period each way
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"       # a mid-size on-chip driver at every input, clocks too
load_ff = 10                       # on-chip load at every output

# Measured results the bench prints as FIGURE lines (workload run).
[[goal]]
figure = "bench_symbols_per_cycle"
min = 2.0                          # two symbols per cycle, sustained

[[goal]]
figure = "bench_loop_latency_cycles"
max = 20                           # PLL loop latency bound

[[goal]]
figure = "bench_cycle_slips"
max = 0                            # slip-free tracking at the reference phase-noise level

# Outline, set at RTL freeze: sixteen tiles in four rows of four, 12 um channels and the
# central spine (371.5 x 319.7 um, 1.16:1).
[[goal]]
figure = "die_area_um2"
max = 118800
