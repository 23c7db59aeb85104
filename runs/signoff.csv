name,figure,value
cpr_tile,cell_area_um2,2543.58
cpr_tile,core_area_um2,4025.9
cpr_tile,die_area_um2,4304.67
cpr_tile,excepted_endpoints,0
cpr_tile,exceptions,2
cpr_tile,hold_slack_ns,0.006793
cpr_tile,period_ns,0.941
cpr_tile,power_mw,12.74
cpr_tile,setup_slack_ns,0.034345
cpr_tile,synth_cells,13355
cpr_tile,timed_endpoints,12650
cpr_tile,wire_length_um,52774.8
cpr_top,bench_cycle_slips,0
cpr_top,bench_loop_latency_cycles,15
cpr_top,bench_symbols_per_cycle,2
cpr_top,cell_area_um2,4279.29
cpr_top,core_area_um2,69741.4
cpr_top,die_area_um2,118768
cpr_top,excepted_endpoints,2062
cpr_top,exceptions,14
cpr_top,hold_slack_ns,0.009858
cpr_top,max_delays_ns,0.941
cpr_top,period_ns,0.941
cpr_top,power_mw,221.002
cpr_top,setup_slack_ns,0.014858
cpr_top,synth_cells,20534
cpr_top,timed_endpoints,18752
cpr_top,wire_length_um,682305
