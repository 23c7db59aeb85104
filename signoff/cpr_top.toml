include = ["signoff/cpr_top.limits.toml", "signoff/cpr_top.function.toml"]
design = "design.json"
# The whole block's GDS holds sixteen tiles, so its deck and timing runs take longer than a
# tile's: every tool's time-out is tripled.
patience = 3

# The routed top: release 1.1's routed top with the metal-only patch of releases 1.2 and 1.3
# (flow/eco.mk), its GDS with the cells' and the tile's layouts merged in. A run may take a frozen copy of the three files elsewhere, with
# -D top_build=FOLDER, so that a rebuild during the hour of the run does not mix layouts.
[vars]
top_build = "build/top"
tile_build = "build/tile"
# The tile's whole sign-off run, which make signoff writes before the top's
tile_signoff = "build/signoff/cpr_tile"
# Release 1.1's layouts, rebuilt from their commit by make base-1.1: the start of [frozen]
base_build = "build/base-1.1/src/build"
# The changed RTL synthesised by 1.1's own script (make eco-synth): the netlist that the
# patched layout must equal
eco_synth = "build/eco/src/build/top/synth.v"

[files]
synth = "$eco_synth"
def = "$top_build/final.def"
gds = "$top_build/final.gds"

# RELEASE 1.3 AGAINST RELEASE 1.1: A METAL-ONLY FUNCTIONAL CHANGE
# Release 1.2 changed the slip detector's int_clear step (specification, "Slip detector").
# Release 1.3 keeps the reduction's first valid bit in reset while the tiles' reset is
# asserted (specification, "Resets") and holds the integrator at FREQ_INIT while the lock
# flag is clear (specification, "Phase error and loop filter"). The layout is 1.1's routed
# top, rebuilt from its commit, with spare cells reconnected for both releases and the
# touched nets routed on M2 to M7 (eco/1.3/spares.patch): ports, every base layer (the
# same cells in the same places, fill too), pins, their order and the outline stay as in
# 1.1, and so do M8, M9, V7 and V8. Release 1.2 kept these items too, so they are 1.2's as
# well. The logic item cannot hold, since the function changed: equiv holds
# the patched netlist to the changed RTL's netlist (files.synth) and rtl to the changed RTL.
[frozen]
start = "$base_build/top/final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]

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
