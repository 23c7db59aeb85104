include = ["signoff/cpr_tile.limits.toml", "signoff/cpr_tile.function.toml"]
design = "designs/cpr_tile.json"

[files]
synth = "build/tile/synth.v"
def = "build/tile/place.def"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cpr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_tile.shift.sdc"]

# PORT BUDGETS
# Counted from the mean clock arrival at the tile's registers. Inputs arrive at 70 % of the
# period, so the top's broadcast may take 659 ps; outputs are needed at 80 %, so the tile
# drives its pins within 188 ps and leaves the top 753 ps for the wire and two tree levels.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 80.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 70.0]            # the same shares of the 10 ns shift period
output_pct = [0.0, 80.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"       # the top's repeater that drives each tile input, clock too
load_ff = 10                       # the top's wire and first gate at each tile output

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
