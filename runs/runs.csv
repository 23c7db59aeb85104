run,level,date,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
tile-synth-1a,cpr_tile,2026-12-19,synthesis,-46 (estimate),,,,,2106.4,tile_synth_vt.rst
tile-synth-1b,cpr_tile,2026-12-19,synthesis,1 (estimate),,,,,2103.5,tile_synth_vt.rst
tile-synth-1c,cpr_tile,2026-12-19,synthesis,0 (estimate),,,,,2467.8,tile_synth_vt.rst
tile-synth-1d,cpr_tile,2026-12-19,synthesis,3 (estimate),,,,,2097.6,tile_synth_vt.rst
tile-place-1,cpr_tile,2026-12-19,placement,42.8,0.0,9.1 (SS ideal clock),0.0992,not routed,2415.2,tile_place_1.rst
