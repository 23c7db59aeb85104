include = ["signoff/cpr_top.limits.toml", "signoff/cpr_top.function.toml"]
design = "design.json"

# The layout is taken through placement so far; the routed DEF and GDS take these names.
[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cpr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_top.shift.sdc"]

# HARDENED TILE
[[macro]]
name = "cpr_tile"
lef = "build/tile/views/cpr_tile.lef"
gds = "build/tile/views/cpr_tile.gds"
lib = { slow = "build/tile/views/cpr_tile_ss.lib", typical = "build/tile/views/cpr_tile_tt.lib", fast = "build/tile/views/cpr_tile_ff.lib" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.apply_req*", "u_cdc.apply_ack*", "u_cdc.clear_req*", "u_cdc.clear_ack*",
        "u_cdc.snapshot_req*", "u_cdc.snapshot_ack*", "u_rst_sync_core.rst*"]
reason = "four-phase request and acknowledge levels and the core-in-reset flag, each through a cpr_sync2 two-flop synchroniser"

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
