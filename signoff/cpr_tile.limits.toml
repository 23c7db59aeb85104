# cpr_tile: the specification's limits for the hardened tile partition.
# Port budgets of the tile are the project's own (its configuration), not locked here.
kind = "block"
kit = "asap7"
cells = 52000                      # ceiling: twice the tile estimate of 26,000 cells

[limits]
ir_drop_pct = 3                    # static drop within 3% per rail

[routing]
top_layer = "M5"                   # the tile routes on M1 to M5
top_supply_layer = "M5"            # power pins on M5; the top owns M6 and above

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

# Outline, set at RTL freeze: the square tile at 58 % starting utilization (65.6 um a side).
[[goal]]
figure = "die_area_um2"
max = 4310
