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
top-place-6,cpr_top,2026-12-19,placement (routed tile views; tile pins 144.8 ps early),-72.5,-712.6,,0.0986,not routed,3652.7,top_route_1.rst
top-clock-trial-1,cpr_top,2026-12-19,clock tree (trial: tap and gate nets listed),1.6,0.0,-156.5 (FF; hold repair stopped at its buffer limit),,not routed,,top_clock_1.rst
top-clock-trial-2,cpr_top,2026-12-19,clock tree (trial: trunk held; no repair),,,-60.8 (before repair),,not routed,,top_clock_1.rst
top-route-1a,cpr_top,2026-12-19,detailed route (hold repaired in func alone),22.8,0.0,-24.0 (FF shift; reset removal),2 tracks over held-back capacity; 0 over tracks,0 (router),,top_route_1.rst
top-route-1,cpr_top,2026-12-19,detailed route (both modes repaired),37.9,0.0,11.6 (FF),not kept,0 (router),,top_route_1.rst
top-route-2,cpr_top,2026-12-20,whole sign-off (RTL of 23:35; placement top-place-7),45.3,0.0,11.6 (FF),6 tracks over held-back capacity; 0 over tracks,0 (router),3976.9,top_route_1.rst
top-route-3,cpr_top,2026-12-20,detailed route (slew margin; M6-M7 held back 20 %),48.1,0.0,11.7 (FF),0,0 (router),4086.0,top_route_1.rst
top-route-4,cpr_top,2026-12-20,sign-off of changed checks (M9 at 5.4 um; wires cut at 120 um),41.6,0.0,11.0 (FF),0,0 (router),4082.8,top_route_1.rst
tile-route-2,cpr_tile,2026-12-20,whole sign-off (output load 25 fF; scan_in budget 75 %; setup margin 35 ps),46.4 (sign-off),0.0,9.6 (FF),0,0,2522.1,tile_route_2.rst
top-route-5,cpr_top,2026-12-20,sign-off of changed checks (tile of 01:27; TILE_INSERTION_PS 150.6),39.0,0.0,9.7 (FF),1 track over held-back capacity; 0 over tracks,0 (router); 44 end-of-line markers at sign-off,4213.9,top_route_1.rst
top-route-6,cpr_top,2026-12-20,sign-off of changed checks (abutting rows joined; M5-M8 stacks at 8 rows),29.0,0.0,9.8 (FF),1 gcell edge in the congestion report,0 (router); 46 end-of-line markers at sign-off; deck not run,4109.2,top_route_6.rst
top-route-6-ir20,cpr_top,2026-12-20,IR what-if (grid of top-route-6 remade with 20-row M5-M8 stacks; power and ir checks only),,,,,not a layout (stacks overlap signal wires),,top_route_6.rst
top-route-5-drc,cpr_top,2026-12-20,DRC of top-route-5 alone (244 of 1216 windows),,,,,806 M6.W.2; 148 V7.M7.EN.1; 3 V4.S.1-2-3 (deck),,top_route_6.rst
top-route-6-drc,cpr_top,2026-12-20,DRC of top-route-6 alone (244 of 1216 windows),,,,,0 M6.W.2; 0 V7.M7.EN.1; 3 V4.S.1-2-3 (deck; tile's own V4 on pins clk and scan_in[0]),,top_ir_1.rst
top-ir-1,cpr_top,2026-12-20,detailed route (trial grid: M8 1.6 um every 5.4 um per rail; power and ir checks),45.2,0.0,12.8 (FF),,0 (router),,top_ir_1.rst
top-ir-2,cpr_top,2026-12-20,detailed route (trial grid: M8 0.6 um every 2.7 um per rail; power and ir checks),48.2,0.0,5.9 (FF),,5 Rect Only on M5 supply shapes (router),,top_ir_1.rst
top-ir-3,cpr_top,2026-12-20,detailed route (grid of top-ir-2; core M5 straps cut back from the tiles; power ir and routing checks),31.0,0.0,10.8 (FF),,0 (router); 38 end-of-line markers at sign-off,,top_ir_1.rst
top-eol-1,cpr_top,2026-12-20,detailed route (tile abstract with pin stubs in the pins; routing macros lvs slack checks),31.4 (sign-off),0.0,1.7 (FF sign-off),,0 (router); 0 at sign-off's routing check,,closure_1.rst
top-budget-1,cpr_top,2026-12-20,detailed route (tile pins timed at their budgets; slack electrical clocks checks and flat timing),41.5 (sign-off),0.0,4.5 (FF sign-off),,0 (router),,closure_1.rst
top-v4-1,cpr_top,2026-12-20,detailed route (abstract with the tile's cuts at its pins; routing check),,,,,8 Cut Spacing on V4 at clk pins (router and sign-off),,closure_1.rst
top-int-1,cpr_top,2026-12-20,detailed route (integration build with an intermediate abstract; not kept),17.5,0.0,-2.6 (FF flow),,8 Cut Spacing on V4 (router),,closure_1.rst
tile-band-1,cpr_tile,2026-12-20,detailed route (V3 and V4 kept 0.2 um clear of the pin edge),31.0,0.0,9.6 (FF flow),0,0 (router),,closure_1.rst
top-band-1,cpr_top,2026-12-20,detailed route (tile-band-1 views; grid of top-ir-3; port budgets),33.4,0.0,12.1 (FF flow),,0 (router); 0 V4 pairs below 33 nm at tile pins (own check),,closure_1.rst
top-ir-3-drc,cpr_top,2026-12-20,DRC of top-ir-3 alone (244 of 1216 windows),,,,,0 M6.W.2; 0 V7.M7.EN.1; 2 V4.S.1-2-3 at tile clk pins (deck),,top_ir_1.rst
signoff-1,both,2026-12-20,make signoff from a clean clone of 33164b8 (tile SIGNOFF PASS; top SIGNOFF FAIL on record alone; flat res_sym hold top side -3.3 ps; top chain flush one flop off the chains),36.2 (top sign-off),0.0,6.5 (top FF sign-off),0,0 judged (deck; 244 windows),4084.0,signoff_1.rst
signoff-1r,cpr_top,2026-12-20,figures of signoff-1's layout recorded (--record on bench size routing power slack placement),36.2,0.0,6.5,,,4084.0,signoff_1.rst
top-hold-1,cpr_top,2026-12-20,detailed route (trial: early output time of the tile budgets at FF; not kept),14.9,0.0,4.6 (FF flow),,0 (router),,signoff_1.rst
ci-1,both,2026-12-20,.ci/run from a clean clone of eb8b436 with an empty HOME (make test): pass in 1170 s,,,,,,,signoff_1.rst
handoff-2,both,2026-12-20,make handoff and its checks on signoff-1 (SDC within 0.93 ps: pass; Liberty: tile within 3 ps; top model FAIL up to 34.6 ps on clock tree arcs),,,,,,,handoff_2.rst
scan-1,cpr_top,2026-12-20,floorplan stage on signoff-1's netlist (SLVT flops in the swap map; check of plain flops seen to fail without them),,,,,,,closure_2.rst
signoff-2,both,2026-12-20,make signoff from a clean clone of 92d7973 (tile SIGNOFF PASS; stopped at the top's sign-off: flow hold -1.1 ps at FF),36.0 (top flow),0.0,-1.1 (top FF flow),,0 (router),,closure_2.rst
top-hm-1,cpr_top,2026-12-20,stages 9 to 12 on signoff-2's clock tree with more hold margin at input and tile-output registers; flat timing,43.4,0.0,9.5 (FF flow),,0 (router),,closure_2.rst
signoff-3,both,2026-12-20,make signoff from a clean clone of 718a772 with the record file of 973facd (tile SIGNOFF PASS; top 28 checks pass and record fails on four figures with no row; 13 of 14 parts pass),50.3 (top sign-off),0.0,10.0 (top FF sign-off),0,0 judged (deck; 244 windows),4183.1,signoff_3.rst
signoff-3r,cpr_top,2026-12-20,the four missing figures of signoff-3's layout recorded (--record on constrained exceptions sdc),,,,,,,signoff_3.rst
top-mutants-2,cpr_top,2026-12-20,signoff mutants check alone on the RTL and bench of f1f65ae (27 of 30 and 20 of 20; survivors 7 and 14 and 16 proved or judged equivalent with make formal),,,,,,,../doc/model.rst
handoff-3,cpr_top,2026-12-20,make handoff and make handoff-liberty-compare on a rebuild of the layouts of f1f65ae (the comparison now counts the tiles registers; joint gate inputs found to cause the APB rows),,,,,,,handoff_3.rst
gatesim-1,both,2026-12-20,make gatesim-workload on the routed netlists of signoff-4 (whole block in gates; 5 starts BENCH PASS with 0 slips; first try with the flush models' 1 ns flop delay FAIL at cycle 3),,,,,,,gatesim_1.rst
ci-2,both,2026-12-20,.ci/run from a clean clone of 25428b8 with an empty HOME: pass in 977 s,,,,,,,release_1.rst
signoff-4,both,2026-12-20,make signoff from a clean clone of f1f65ae with an empty build: PASS on all 14 parts (tile and top SIGNOFF PASS; 80 minutes),50.3 (top sign-off),0.0,10.0 (top FF sign-off),0,0 judged (deck; 244 windows),4183.1,release_1.rst
handoff-4,both,2026-12-20,make handoff and both hand-off checks on signoff-4 in a clean clone of 2ae5f36 (SDC check pass within 0.51 ps; Liberty compare FAIL on s_axis and scan_in inputs of the top),,,,,,,release_1.rst
release-1,both,2026-12-20,signoff run --release on each level of signoff-4 in a clean clone of 2ae5f36: tile SIGNOFF PASS (28 passed) and top SIGNOFF PASS (30 passed),50.3 (top sign-off),0.0,10.0 (top FF sign-off),0,0 judged (deck; 244 windows),4183.1,release_1.rst
ci-3,both,2026-12-20,.ci/run from a clean clone of e4bc0c3 with an empty HOME: pass in 989 s,,,,,,,release_1.rst
trials-1.1,top,2026-12-20,trial builds of the 1.1 top flow in the working build: a fresh global placement with 1.0's chain order (links 9.1 um on average against 3.4; global routing overflowed; stopped); 1.0's places without its placement buffers (+10.5 ps setup in the flow's report); 1.0's globally placed netlist (+38.1 to +8.4 ps); tile scan_in repeaters by estimate then at every pin; input hold margin 0 / 12 / 24 ps,+8.4 to +38.1 (flow report),,+1.4 to +12.2 (flow FF),,,,release_1_1.rst
signoff-5,both,2026-12-20,make signoff from a clean clone of 8314e22 with an empty build: 17 of 18 parts pass (tile SIGNOFF PASS; top 30 passed and its record check failed on figures recorded before 1.1; 97 minutes),14.9 (top sign-off),0.0,9.9 (top FF sign-off),0,0 judged (deck; 244 windows),4279.3,release_1_1.rst
gatesim-2,both,2026-12-20,make gatesim-workload on signoff-5's routed netlists: five starts BENCH PASS and 0 slips,,,,,,,release_1_1.rst
ci-4,both,2026-12-20,.ci/run from a clean clone of 8314e22 with an empty HOME: pass in 1037 s,,,,,,,release_1_1.rst
handoff-5,both,2026-12-20,make handoff and both hand-off checks on signoff-5 in the clean clone: SDC check PASS within 0.83 ps; Liberty compare PASS on both levels at SS TT and FF (worst 0.97 ps tile and 1.89 ps top),,,,,,,release_1_1.rst
release-2,both,2026-12-20,signoff run --release on each level of signoff-5 in a clean clone of 1b62712: tile SIGNOFF PASS (29 passed) and top SIGNOFF PASS (31 passed) with the lock compared,14.9 (top sign-off),0.0,9.9 (top FF sign-off),0,0 judged (deck; 244 windows),4279.3,release_1_1.rst
ci-5,both,2026-12-21,.ci/run from a clean clone of dfe6a8f with an empty HOME: pass in 1077 s,,,,,,,release_1_1.rst
bench-1.2,cpr_top,2026-12-21,"the freq run's second part (int_clear released at pi/2 per pair above the offset, then a 70 degree excursion) written first: the generator's check fails on 1.1's model; the new vectors fail on 1.1's RTL (freq and detect: SLIP_COUNT 1 where 0 is expected) and pass on 1.2's (bench 16 of 16)",,,,,,,release_1_2.rst
trials-1.2,top,2026-12-21,"trial applications of the patch on 1.1's rebuilt top in the working build: touched nets' wires taken out whole (M5 to M7 and V4 to V6 changed); wires kept but the touched nets held to M2-M4 (the same); wires kept with the int_clear tap on _03794_ (a new via to its M5 wire: M5 and V4 changed); wires kept with the tap on net1004 (M1 to M4 and V1 to V3 only, the patch of record); after release-3, the new net held to M2-M3 with the taps chosen for M3 (the register net's branch still on M4, neighbour net3446 moved: refused by the layout check)",+14.3 (flow report),0.0,+8.5 (flow FF),,,,release_1_2.rst
signoff-6,both,2026-12-21,"make signoff from a clean clone of 84d30e9 with an empty build: 21 of 23 parts pass; tile OPEN (28 passed, frozen open: tool row) and top OPEN (31 passed, levels open on the tile's run); 114 minutes",14.9 (top sign-off),0.0,9.9 (top FF sign-off),0,0 judged (deck; 244 windows),4279.3,release_1_2.rst
ci-6,both,2026-12-21,.ci/run from a clean clone of 84d30e9 with an empty HOME: pass in 1087 s,,,,,,,release_1_2.rst
release-3,both,2026-12-21,"signoff run --release on each level of signoff-6 in a clean clone of 84d30e9: tile SIGNOFF FAIL (28 passed; frozen failed: the tool row, no open item allowed) and top SIGNOFF FAIL (31 passed; levels failed on the tile's run), the lock compared",14.9 (top sign-off),0.0,9.9 (top FF sign-off),0,0 judged (deck; 244 windows),4279.3,release_1_2.rst
handoff-6,both,2026-12-21,"make handoff and both hand-off checks on signoff-6 in the clean clone: SDC check PASS within 0.69 ps; Liberty compare PASS on both levels at SS TT and FF (worst 0.97 ps tile and 1.89 ps top); tile LEF and pin order equal 1.1's, top LEF differs in 5 of 16,249 M4 obstructions",,,,,,,release_1_2.rst
ci-7,both,2026-12-21,.ci/run from a clean clone of f51527e with an empty HOME: pass in 1034 s,,,,,,,release_1_2.rst
trials-1.2b,top,2026-12-21,"scratch sessions from 1.1's routed DEF with every untouched net held as special wiring (working build): routing layers M2-M3 for the whole design (the three touched nets with wire above M3 routed anew on M2-M3, their M4 to M7 wire gone); set_net_routing M2-M3 on the touched nets alone (their wire kept, new pieces on M2-M3 only, 3 s; the stage of record); the top's abstract from that DEF equal to 1.1's hand-off LEF byte for byte",,,,,,,release_1_2.rst
signoff-7,both,2026-12-21,"make signoff from a clean clone of bbd322d with an empty build: 21 of 23 parts pass; tile OPEN (28 passed, frozen open: tool row) and top OPEN (31 passed, levels open on the tile's run; frozen 17 of 17 with M4 and V3 held); 102 minutes",14.9 (top sign-off),0.0,9.9 (top FF sign-off),0,0 judged (deck; 244 windows),4279.3,release_1_2.rst
handoff-7,both,2026-12-21,"make handoff and both hand-off checks on signoff-7 in the clean clone: SDC check PASS within 0.69 ps; Liberty compare PASS on both levels at SS TT and FF (worst 0.97 ps tile and 1.89 ps top); LEF of both levels and the tile's pin order equal 1.1's byte for byte",,,,,,,release_1_2.rst
ci-8,both,2026-12-21,.ci/run from a clean clone of bbd322d with an empty HOME: pass in 1025 s,,,,,,,release_1_2.rst
release-4,both,2026-12-21,"signoff run --release on each level of signoff-7 in a clean clone of bbd322d: tile SIGNOFF FAIL (28 passed; frozen failed: the tool row, no open item allowed) and top SIGNOFF FAIL (31 passed; levels failed on the tile's run; frozen 17 of 17), the lock compared",14.9 (top sign-off),0.0,9.9 (top FF sign-off),0,0 judged (deck; 244 windows),4279.3,release_1_2.rst
ci-9,both,2026-12-21,.ci/run from a clean clone of c6116ec with an empty HOME: pass in 1051 s,,,,,,,release_1_2.rst
ci-10,both,2026-12-21,.ci/run from a clean clone of a5ccde6 with an empty HOME: pass in 1061 s,,,,,,,release_1_2.rst
signoff-8,both,2026-12-21,"make signoff from a clean clone of a5ccde6 with an empty build: all 24 parts pass; tile SIGNOFF PASS (29 passed; frozen 26 of 26 against the rebuilt 1.1 tile, start written as a database by make frozen-start) and top SIGNOFF PASS (32 passed; frozen 17 of 17, levels pass); layouts equal signoff-7's by digest; V4 pin-cut check 0 pairs; 99 minutes",14.9 (top sign-off),0.0,9.9 (top FF sign-off),0,0 judged (deck; 244 windows),4279.3,release_1_2.rst
handoff-8,both,2026-12-21,"make handoff and both hand-off checks on signoff-8 in the clean clone: SDC check PASS within 0.69 ps; Liberty compare PASS on both levels at SS TT and FF (worst 0.97 ps tile and 1.89 ps top); LEF of both levels and the tile's pin order equal 1.1's byte for byte; every view equal to handoff-7's",,,,,,,release_1_2.rst
release-5,both,2026-12-21,"signoff run --release on each level of signoff-8 in the clean clone of a5ccde6: tile SIGNOFF PASS (29 passed; frozen 26 of 26) in 335 s; the top's run was ended by a stop of the machine before a verdict and has no result; the build was lost with the machine",,,,,,,release_1_2.rst
signoff-9,both,2026-12-21,"make signoff from a new clean clone of a5ccde6 with an empty build (the build of signoff-8 was lost): all 24 parts pass; tile SIGNOFF PASS (29 passed; frozen 26 of 26) and top SIGNOFF PASS (32 passed; frozen 17 of 17, levels pass); every verdict, figure and project report as signoff-8's; netlists and the flow's extraction equal signoff-8's by digest; 159 minutes",14.9 (top sign-off),0.0,9.9 (top FF sign-off),0,0 judged (deck; 244 windows),4279.3,release_1_2.rst
handoff-9,both,2026-12-21,"make handoff and both hand-off checks on signoff-9 in the new clean clone: SDC check PASS within 0.69 ps; Liberty compare PASS on both levels at SS TT and FF (worst 0.97 ps tile and 1.89 ps top); LEF of both levels and the tile's pin order equal 1.1's byte for byte",,,,,,,release_1_2.rst
release-6,both,2026-12-21,"signoff run --release on each level of signoff-9 in the new clean clone of a5ccde6: tile SIGNOFF PASS (29 passed; frozen 26 of 26) in 790 s and top SIGNOFF PASS (32 passed; levels pass on the tile's release run; frozen 17 of 17; record 18 of 18) in 4947 s, the lock compared; every figure equal to signoff-9's",14.9 (top sign-off),0.0,9.9 (top FF sign-off),0,0 judged (deck; 244 windows),4279.3,release_1_2.rst
ci-11,both,2026-12-21,.ci/run from a clean clone of 625c392 with an empty HOME: pass in 1370 s,,,,,,,release_1_2.rst
eco13-1,cpr_top,2026-12-22,"1.3 patch routed on M2 to M3 with no top layer for the detailed router, the lock taken from its register's own inverter by an AND2x2 beside the lock register: a touched net climbed to the Pad layer and the route report's extraction stopped (RCX-0573)",,,,,,,release_1_3.rst
eco13-2,cpr_top,2026-12-22,"the same patch with the detailed router's top layer at M3: lock path -12.5 ps at SS (flow's timer)",-12.5 (patched path),,,,,,release_1_3.rst
eco13-3,cpr_top,2026-12-22,"AND2x2 beside the int_clear tree's root, the lock driven over 88 um by a spare BUFx4 after the lock register's own inverter, top layer M3: lock path -43.2 ps",-43.2 (patched path),,,,,,release_1_3.rst
eco13-4,cpr_top,2026-12-22,"the lock driven by a spare INVx2 from the lock register's QN, top layer M3: lock path +10.2 ps; make eco-checks failed: whole touched nets rerouted below M4, M4 to M7 and V3 to V6 changed",14.3 (flow; patched path +10.2),0.0,8.5 (flow),,,,release_1_3.rst
eco13-5,cpr_top,2026-12-22,"the same patch with no top layer for the detailed router: net18500 climbed to the Pad layer and the route report stopped (RCX-0573)",,,,,,,release_1_3.rst
eco13-6,cpr_top,2026-12-22,"global and detailed routing of the touched nets on M2 to M7: make eco-checks pass (M8 M9 V7 V8 held, no new router violation); lock path +25.2 ps; the patch of release 1.3",14.3 (flow; patched path +25.2),0.0,8.5 (flow),0,0 new router violations,4279.3,release_1_3.rst
signoff-10,both,2026-12-22,"make signoff from a clean clone of d8e7f57 with an empty build: all 24 parts pass; tile SIGNOFF PASS (29 passed; frozen 26 of 26) and top SIGNOFF PASS (32 passed; frozen 9 of 9, levels pass); 79 minutes",14.9 (top sign-off),0.0,9.9 (top FF sign-off),0,0 judged (deck; 244 windows),4279.3,release_1_3.rst
handoff-10,both,2026-12-22,"make handoff and its checks on signoff-10: SDC check PASS within 0.69 ps; Liberty compare PASS at SS TT and FF (worst 0.97 ps tile and 1.89 ps top); handoff-unchanged failed on the top's LEF by digest (obstructions on M3 M4 M6 changed by the patch), then passed with the top's size, site and pins held to 1.1's abstract and the tile's LEF and pin order by digest",,,,,,,release_1_3.rst
release-7,both,2026-12-22,"signoff run --release on each level of signoff-10 in the clean clone of d8e7f57: tile SIGNOFF PASS (29 passed; frozen 26 of 26) in 429 s and top SIGNOFF PASS (32 passed; levels pass on the tile's release run; frozen 9 of 9; record 18 of 18) in 2985 s, the lock compared",14.9 (top sign-off),0.0,9.9 (top FF sign-off),0,0 judged (deck; 244 windows),4279.3,release_1_3.rst
ci-12,both,2026-12-22,.ci/run from a clean clone of 6cdefa8 with an empty HOME: pass in 974 s,,,,,,,release_1_3.rst
