name,figure,value
cpr_tile,cell_area_um2,2522.08
cpr_tile,core_area_um2,4025.9
cpr_tile,die_area_um2,4304.67
cpr_tile,excepted_endpoints,0
cpr_tile,exceptions,2
cpr_tile,hold_slack_ns,0.009582
cpr_tile,period_ns,0.941
cpr_tile,power_mw,12.7093
cpr_tile,setup_slack_ns,0.046425
cpr_tile,synth_cells,13355
cpr_tile,timed_endpoints,12650
cpr_tile,wire_length_um,52647.9
cpr_top,hold_slack_ns,0.008637
cpr_top,period_ns,0.941
cpr_top,power_mw,219.529
cpr_top,setup_slack_ns,0.036377
cpr_top,synth_cells,20554
