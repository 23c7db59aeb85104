include = ["signoff/cpr_top.limits.toml", "signoff/cpr_top.function.toml"]
design = "design.json"
# The whole block's GDS holds sixteen tiles, so its deck and timing runs take longer than a
# tile's: every tool's time-out is tripled.
patience = 3

# The routed top: its DEF and netlist from the final stage, its GDS with the cells' and the
# tile's layouts merged in. A run may take a frozen copy of the three files elsewhere, with
# -D top_build=FOLDER, so that a rebuild during the hour of the run does not mix layouts.
[vars]
top_build = "build/top"
tile_build = "build/tile"
# The tile's whole sign-off run, which make signoff writes before the top's
tile_signoff = "build/signoff/cpr_tile"
# Release 1.0's layouts, rebuilt from their commit by make base-1.0: the start of [frozen]
base_build = "build/base-1.0/src/build"

[files]
synth = "$top_build/synth.v"
def = "$top_build/final.def"
gds = "$top_build/final.gds"

# RELEASE 1.1 AGAINST RELEASE 1.0
# A base-layer revision: ports, pins, their order on each edge and the outline stay as in
# 1.0. The logic item is left out here. The top is laid out again from 1.0's synthesized
# netlist, and the repairs rebuild gate cones (remap cells: 860 in 1.0) differently in each
# layout, so the two netlists differ by more than buffers and sizes although sign-off's
# equiv check proves each equal to the same synthesized netlist. make frozen-compare
# (scripts/frozen_compare.py) stands in: the same ports, the same registers by name and kind
# (sizes aside), and every scan chain in 1.0's order; the 328 spare cells, named spare_*,
# are the one stated exception. The tile's own [frozen] check keeps the logic item.
[frozen]
start = "$base_build/top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cpr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_top.shift.sdc"]

# HARDENED TILE
# The routed tile's abstract, GDS and timing views
[[macro]]
name = "cpr_tile"
lef = "$tile_build/views/cpr_tile.lef"
gds = "$tile_build/final.gds"
report = "$tile_signoff/report.json"
lib = { slow = "$tile_build/views/cpr_tile_ss.lib", typical = "$tile_build/views/cpr_tile_tt.lib", fast = "$tile_build/views/cpr_tile_ff.lib" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.apply_req*", "u_cdc.apply_ack*", "u_cdc.clear_req*", "u_cdc.clear_ack*",
        "u_cdc.snapshot_req*", "u_cdc.snapshot_ack*", "u_rst_sync_core.rst*", "u_rst_sync_apb.rst*"]
reason = "four-phase request and acknowledge levels, the core-in-reset flag into pclk and the APB reset flag into clk, each through a cpr_sync2 two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb.shadow_*", "u_apb.g_offset*.offset_value*"]
reason = "configuration shadows, held while APPLY is busy and copied by the core behind the synchronised apply request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot_data*"]
reason = "status snapshot, held while its request is synchronised into pclk and loaded there behind it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop synchroniser of cpr_rst_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, so in scan shift both resets are plain inputs timed on their clocks"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and its four chains stitched by location after global placement"

# POWER
# The block is fed from two bump arrays on M9, one per rail, each at 50 um pitch, the VSS
# array offset by 25 um in x and y from the VDD one (specification, power). A bump is taken
# as a 16 um pad that feeds every strap of its rail under it. Lines from
# scripts/top_ir_sources.py on the final DEF.
[power]
# VDD: 42 bumps, 126 points
sources.VDD = [
    ["M9", 15.500, 22.340], ["M9", 20.900, 22.340], ["M9", 26.300, 22.340], ["M9", 69.500, 22.340],
    ["M9", 74.900, 22.340], ["M9", 80.300, 22.340], ["M9", 118.100, 22.340], ["M9", 123.500, 22.340],
    ["M9", 128.900, 22.340], ["M9", 166.700, 22.340], ["M9", 172.100, 22.340], ["M9", 177.500, 22.340],
    ["M9", 215.300, 22.340], ["M9", 220.700, 22.340], ["M9", 226.100, 22.340], ["M9", 269.300, 22.340],
    ["M9", 274.700, 22.340], ["M9", 280.100, 22.340], ["M9", 317.900, 22.340], ["M9", 323.300, 22.340],
    ["M9", 328.700, 22.340], ["M9", 15.500, 72.340], ["M9", 20.900, 72.340], ["M9", 26.300, 72.340],
    ["M9", 69.500, 72.340], ["M9", 74.900, 72.340], ["M9", 80.300, 72.340], ["M9", 118.100, 72.340],
    ["M9", 123.500, 72.340], ["M9", 128.900, 72.340], ["M9", 166.700, 72.340], ["M9", 172.100, 72.340],
    ["M9", 177.500, 72.340], ["M9", 215.300, 72.340], ["M9", 220.700, 72.340], ["M9", 226.100, 72.340],
    ["M9", 269.300, 72.340], ["M9", 274.700, 72.340], ["M9", 280.100, 72.340], ["M9", 317.900, 72.340],
    ["M9", 323.300, 72.340], ["M9", 328.700, 72.340], ["M9", 15.500, 122.340], ["M9", 20.900, 122.340],
    ["M9", 26.300, 122.340], ["M9", 69.500, 122.340], ["M9", 74.900, 122.340], ["M9", 80.300, 122.340],
    ["M9", 118.100, 122.340], ["M9", 123.500, 122.340], ["M9", 128.900, 122.340], ["M9", 166.700, 122.340],
    ["M9", 172.100, 122.340], ["M9", 177.500, 122.340], ["M9", 215.300, 122.340], ["M9", 220.700, 122.340],
    ["M9", 226.100, 122.340], ["M9", 269.300, 122.340], ["M9", 274.700, 122.340], ["M9", 280.100, 122.340],
    ["M9", 317.900, 122.340], ["M9", 323.300, 122.340], ["M9", 328.700, 122.340], ["M9", 15.500, 172.340],
    ["M9", 20.900, 172.340], ["M9", 26.300, 172.340], ["M9", 69.500, 172.340], ["M9", 74.900, 172.340],
    ["M9", 80.300, 172.340], ["M9", 118.100, 172.340], ["M9", 123.500, 172.340], ["M9", 128.900, 172.340],
    ["M9", 166.700, 172.340], ["M9", 172.100, 172.340], ["M9", 177.500, 172.340], ["M9", 215.300, 172.340],
    ["M9", 220.700, 172.340], ["M9", 226.100, 172.340], ["M9", 269.300, 172.340], ["M9", 274.700, 172.340],
    ["M9", 280.100, 172.340], ["M9", 317.900, 172.340], ["M9", 323.300, 172.340], ["M9", 328.700, 172.340],
    ["M9", 15.500, 222.340], ["M9", 20.900, 222.340], ["M9", 26.300, 222.340], ["M9", 69.500, 222.340],
    ["M9", 74.900, 222.340], ["M9", 80.300, 222.340], ["M9", 118.100, 222.340], ["M9", 123.500, 222.340],
    ["M9", 128.900, 222.340], ["M9", 166.700, 222.340], ["M9", 172.100, 222.340], ["M9", 177.500, 222.340],
    ["M9", 215.300, 222.340], ["M9", 220.700, 222.340], ["M9", 226.100, 222.340], ["M9", 269.300, 222.340],
    ["M9", 274.700, 222.340], ["M9", 280.100, 222.340], ["M9", 317.900, 222.340], ["M9", 323.300, 222.340],
    ["M9", 328.700, 222.340], ["M9", 15.500, 272.340], ["M9", 20.900, 272.340], ["M9", 26.300, 272.340],
    ["M9", 69.500, 272.340], ["M9", 74.900, 272.340], ["M9", 80.300, 272.340], ["M9", 118.100, 272.340],
    ["M9", 123.500, 272.340], ["M9", 128.900, 272.340], ["M9", 166.700, 272.340], ["M9", 172.100, 272.340],
    ["M9", 177.500, 272.340], ["M9", 215.300, 272.340], ["M9", 220.700, 272.340], ["M9", 226.100, 272.340],
    ["M9", 269.300, 272.340], ["M9", 274.700, 272.340], ["M9", 280.100, 272.340], ["M9", 317.900, 272.340],
    ["M9", 323.300, 272.340], ["M9", 328.700, 272.340],
]
# VSS: 42 bumps, 126 points
sources.VSS = [
    ["M9", 45.200, 47.340], ["M9", 50.600, 47.340], ["M9", 56.000, 47.340], ["M9", 93.800, 47.340],
    ["M9", 99.200, 47.340], ["M9", 104.600, 47.340], ["M9", 142.400, 47.340], ["M9", 147.800, 47.340],
    ["M9", 153.200, 47.340], ["M9", 191.000, 47.340], ["M9", 196.400, 47.340], ["M9", 201.800, 47.340],
    ["M9", 245.000, 47.340], ["M9", 250.400, 47.340], ["M9", 255.800, 47.340], ["M9", 293.600, 47.340],
    ["M9", 299.000, 47.340], ["M9", 304.400, 47.340], ["M9", 342.200, 47.340], ["M9", 347.600, 47.340],
    ["M9", 353.000, 47.340], ["M9", 45.200, 97.340], ["M9", 50.600, 97.340], ["M9", 56.000, 97.340],
    ["M9", 93.800, 97.340], ["M9", 99.200, 97.340], ["M9", 104.600, 97.340], ["M9", 142.400, 97.340],
    ["M9", 147.800, 97.340], ["M9", 153.200, 97.340], ["M9", 191.000, 97.340], ["M9", 196.400, 97.340],
    ["M9", 201.800, 97.340], ["M9", 245.000, 97.340], ["M9", 250.400, 97.340], ["M9", 255.800, 97.340],
    ["M9", 293.600, 97.340], ["M9", 299.000, 97.340], ["M9", 304.400, 97.340], ["M9", 342.200, 97.340],
    ["M9", 347.600, 97.340], ["M9", 353.000, 97.340], ["M9", 45.200, 147.340], ["M9", 50.600, 147.340],
    ["M9", 56.000, 147.340], ["M9", 93.800, 147.340], ["M9", 99.200, 147.340], ["M9", 104.600, 147.340],
    ["M9", 142.400, 147.340], ["M9", 147.800, 147.340], ["M9", 153.200, 147.340], ["M9", 191.000, 147.340],
    ["M9", 196.400, 147.340], ["M9", 201.800, 147.340], ["M9", 245.000, 147.340], ["M9", 250.400, 147.340],
    ["M9", 255.800, 147.340], ["M9", 293.600, 147.340], ["M9", 299.000, 147.340], ["M9", 304.400, 147.340],
    ["M9", 342.200, 147.340], ["M9", 347.600, 147.340], ["M9", 353.000, 147.340], ["M9", 45.200, 197.340],
    ["M9", 50.600, 197.340], ["M9", 56.000, 197.340], ["M9", 93.800, 197.340], ["M9", 99.200, 197.340],
    ["M9", 104.600, 197.340], ["M9", 142.400, 197.340], ["M9", 147.800, 197.340], ["M9", 153.200, 197.340],
    ["M9", 191.000, 197.340], ["M9", 196.400, 197.340], ["M9", 201.800, 197.340], ["M9", 245.000, 197.340],
    ["M9", 250.400, 197.340], ["M9", 255.800, 197.340], ["M9", 293.600, 197.340], ["M9", 299.000, 197.340],
    ["M9", 304.400, 197.340], ["M9", 342.200, 197.340], ["M9", 347.600, 197.340], ["M9", 353.000, 197.340],
    ["M9", 45.200, 247.340], ["M9", 50.600, 247.340], ["M9", 56.000, 247.340], ["M9", 93.800, 247.340],
    ["M9", 99.200, 247.340], ["M9", 104.600, 247.340], ["M9", 142.400, 247.340], ["M9", 147.800, 247.340],
    ["M9", 153.200, 247.340], ["M9", 191.000, 247.340], ["M9", 196.400, 247.340], ["M9", 201.800, 247.340],
    ["M9", 245.000, 247.340], ["M9", 250.400, 247.340], ["M9", 255.800, 247.340], ["M9", 293.600, 247.340],
    ["M9", 299.000, 247.340], ["M9", 304.400, 247.340], ["M9", 342.200, 247.340], ["M9", 347.600, 247.340],
    ["M9", 353.000, 247.340], ["M9", 45.200, 297.340], ["M9", 50.600, 297.340], ["M9", 56.000, 297.340],
    ["M9", 93.800, 297.340], ["M9", 99.200, 297.340], ["M9", 104.600, 297.340], ["M9", 142.400, 297.340],
    ["M9", 147.800, 297.340], ["M9", 153.200, 297.340], ["M9", 191.000, 297.340], ["M9", 196.400, 297.340],
    ["M9", 201.800, 297.340], ["M9", 245.000, 297.340], ["M9", 250.400, 297.340], ["M9", 255.800, 297.340],
    ["M9", 293.600, 297.340], ["M9", 299.000, 297.340], ["M9", 304.400, 297.340], ["M9", 342.200, 297.340],
    ["M9", 347.600, 297.340], ["M9", 353.000, 297.340],
]

# The top grid's share of the 3 % static drop, to every tile pin and top cell; the tile
# takes the other 1 %, and scripts/ir_sum.py adds the two levels.
[[goal]]
figure = "ir_drop_pct"
max = 2.0
