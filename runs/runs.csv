run,level,date,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
tile-synth-1a,cpr_tile,2026-12-19,synthesis,-46 (estimate),,,,,2106.4,tile_synth_vt.rst
tile-synth-1b,cpr_tile,2026-12-19,synthesis,1 (estimate),,,,,2103.5,tile_synth_vt.rst
tile-synth-1c,cpr_tile,2026-12-19,synthesis,0 (estimate),,,,,2467.8,tile_synth_vt.rst
tile-synth-1d,cpr_tile,2026-12-19,synthesis,3 (estimate),,,,,2097.6,tile_synth_vt.rst
tile-place-1,cpr_tile,2026-12-19,placement,42.8,0.0,9.1 (SS ideal clock),0.0992,not routed,2415.2,tile_place_1.rst
top-place-1,cpr_top,2026-12-19,placement,4.1,0.0,,,not routed,4873.0,top_place_1.rst
top-place-1-lvt,cpr_top,2026-12-19,placement (trial: LVT only),-152.5,-71367.6,,,not routed,4944.9,top_place_1.rst
top-place-2,cpr_top,2026-12-19,global placement (failed: GPL-0303),,,,,,,top_place_1.rst
top-early-1,cpr_top,2026-12-19,early sign-off (failed: shift SDC),,,,,,,top_place_1.rst
top-place-3,cpr_top,2026-12-19,placement,43.6,0.0,,,not routed,3643.5,top_place_1.rst
top-place-4,cpr_top,2026-12-19,placement,44.0,0.0,,0.0964,not routed,3759.2,top_place_1.rst
top-fp12,cpr_top,2026-12-19,power grid (N_TILES 12),,,,,,,top_own_checks.rst
top-place-5,cpr_top,2026-12-19,placement,34.8,0.0,,0.0986,not routed,3812.6,top_place_1.rst
tile-route-1,cpr_tile,2026-12-19,routed and signed off (SIGNOFF PASS),29.5,0.0,8.4 (FF extracted),0,0,2518.8,tile_route_1.rst
