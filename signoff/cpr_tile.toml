include = ["signoff/cpr_tile.limits.toml", "signoff/cpr_tile.function.toml"]
design = "designs/cpr_tile.json"

[vars]
# Release 1.1's layouts, rebuilt from their commit by make base-1.1: the start of [frozen]
base_build = "build/base-1.1/src/build"

[files]
synth = "build/tile/synth.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

# RELEASES 1.2 AND 1.3 AGAINST RELEASE 1.1
# Releases 1.2 and 1.3 are metal-only changes of the top; the tile is not touched. Its flow in this
# checkout is 1.1's and rebuilds 1.1's tile, which every item of the check compares with
# the tile of 1.1's rebuilt release build: every cell, connection, place and wire, the
# clock tree, the pins and the outline, and every metal and via layer. The start is that
# build's DEF written as a database by openroad (make frozen-start, which also shows that it
# reads back as that DEF byte for byte): given the DEF itself, signoff 1.6d stops the check
# with "frozen.start is the final layout itself", since the untouched tile's DEF has the
# same content.
[frozen]
start = "build/base-1.1/frozen/cpr_tile.odb"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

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
name = ["scan_in*"]
modes = ["func", "shift"]
input_pct = [0.0, 75.0]            # straight from the top's ports through its repeaters, no register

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
load_ff = 25                       # the top's wire and first gates at each tile output: up to 22.9 fF flat

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# POWER
# The top feeds the tile where its M8 straps, 10.8 um apart for each rail, cross the tile's
# M5 supply pins, and not along the whole of every strap. The points below are those
# crossings with the first VDD strap 2.7 um above the tile's origin, which leaves each
# rail an end of about 9 um fed from one side. Lines from scripts/tile_ir_sources.py.
[power]
sources.VDD = [
    ["M5", 1.572, 2.700], ["M5", 1.572, 13.500], ["M5", 1.572, 24.300], ["M5", 1.572, 35.100],
    ["M5", 1.572, 45.900], ["M5", 1.572, 56.700], ["M5", 6.972, 2.700], ["M5", 6.972, 13.500],
    ["M5", 6.972, 24.300], ["M5", 6.972, 35.100], ["M5", 6.972, 45.900], ["M5", 6.972, 56.700],
    ["M5", 12.372, 2.700], ["M5", 12.372, 13.500], ["M5", 12.372, 24.300], ["M5", 12.372, 35.100],
    ["M5", 12.372, 45.900], ["M5", 12.372, 56.700], ["M5", 17.772, 2.700], ["M5", 17.772, 13.500],
    ["M5", 17.772, 24.300], ["M5", 17.772, 35.100], ["M5", 17.772, 45.900], ["M5", 17.772, 56.700],
    ["M5", 23.172, 2.700], ["M5", 23.172, 13.500], ["M5", 23.172, 24.300], ["M5", 23.172, 35.100],
    ["M5", 23.172, 45.900], ["M5", 23.172, 56.700], ["M5", 28.572, 2.700], ["M5", 28.572, 13.500],
    ["M5", 28.572, 24.300], ["M5", 28.572, 35.100], ["M5", 28.572, 45.900], ["M5", 28.572, 56.700],
    ["M5", 33.972, 2.700], ["M5", 33.972, 13.500], ["M5", 33.972, 24.300], ["M5", 33.972, 35.100],
    ["M5", 33.972, 45.900], ["M5", 33.972, 56.700], ["M5", 39.372, 2.700], ["M5", 39.372, 13.500],
    ["M5", 39.372, 24.300], ["M5", 39.372, 35.100], ["M5", 39.372, 45.900], ["M5", 39.372, 56.700],
    ["M5", 44.772, 2.700], ["M5", 44.772, 13.500], ["M5", 44.772, 24.300], ["M5", 44.772, 35.100],
    ["M5", 44.772, 45.900], ["M5", 44.772, 56.700], ["M5", 50.172, 2.700], ["M5", 50.172, 13.500],
    ["M5", 50.172, 24.300], ["M5", 50.172, 35.100], ["M5", 50.172, 45.900], ["M5", 50.172, 56.700],
    ["M5", 55.572, 2.700], ["M5", 55.572, 13.500], ["M5", 55.572, 24.300], ["M5", 55.572, 35.100],
    ["M5", 55.572, 45.900], ["M5", 55.572, 56.700], ["M5", 60.972, 2.700], ["M5", 60.972, 13.500],
    ["M5", 60.972, 24.300], ["M5", 60.972, 35.100], ["M5", 60.972, 45.900], ["M5", 60.972, 56.700],
]
sources.VSS = [
    ["M5", 1.380, 8.100], ["M5", 1.380, 18.900], ["M5", 1.380, 29.700], ["M5", 1.380, 40.500],
    ["M5", 1.380, 51.300], ["M5", 1.380, 62.100], ["M5", 6.780, 8.100], ["M5", 6.780, 18.900],
    ["M5", 6.780, 29.700], ["M5", 6.780, 40.500], ["M5", 6.780, 51.300], ["M5", 6.780, 62.100],
    ["M5", 12.180, 8.100], ["M5", 12.180, 18.900], ["M5", 12.180, 29.700], ["M5", 12.180, 40.500],
    ["M5", 12.180, 51.300], ["M5", 12.180, 62.100], ["M5", 17.580, 8.100], ["M5", 17.580, 18.900],
    ["M5", 17.580, 29.700], ["M5", 17.580, 40.500], ["M5", 17.580, 51.300], ["M5", 17.580, 62.100],
    ["M5", 22.980, 8.100], ["M5", 22.980, 18.900], ["M5", 22.980, 29.700], ["M5", 22.980, 40.500],
    ["M5", 22.980, 51.300], ["M5", 22.980, 62.100], ["M5", 28.380, 8.100], ["M5", 28.380, 18.900],
    ["M5", 28.380, 29.700], ["M5", 28.380, 40.500], ["M5", 28.380, 51.300], ["M5", 28.380, 62.100],
    ["M5", 33.780, 8.100], ["M5", 33.780, 18.900], ["M5", 33.780, 29.700], ["M5", 33.780, 40.500],
    ["M5", 33.780, 51.300], ["M5", 33.780, 62.100], ["M5", 39.180, 8.100], ["M5", 39.180, 18.900],
    ["M5", 39.180, 29.700], ["M5", 39.180, 40.500], ["M5", 39.180, 51.300], ["M5", 39.180, 62.100],
    ["M5", 44.580, 8.100], ["M5", 44.580, 18.900], ["M5", 44.580, 29.700], ["M5", 44.580, 40.500],
    ["M5", 44.580, 51.300], ["M5", 44.580, 62.100], ["M5", 49.980, 8.100], ["M5", 49.980, 18.900],
    ["M5", 49.980, 29.700], ["M5", 49.980, 40.500], ["M5", 49.980, 51.300], ["M5", 49.980, 62.100],
    ["M5", 55.380, 8.100], ["M5", 55.380, 18.900], ["M5", 55.380, 29.700], ["M5", 55.380, 40.500],
    ["M5", 55.380, 51.300], ["M5", 55.380, 62.100], ["M5", 60.780, 8.100], ["M5", 60.780, 18.900],
    ["M5", 60.780, 29.700], ["M5", 60.780, 40.500], ["M5", 60.780, 51.300], ["M5", 60.780, 62.100],
]

# The tile's own share of the 3 % static drop; the top's grid takes the other 2 %.
[[goal]]
figure = "ir_drop_pct"
max = 1.0
