# CLOCK
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST
# Scan shift is held on, so the scan multiplexers pass the chains and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# The top's wire and first gates load each tile output with up to 22.9 fF
# (flat timing, run flat-2).
set_load 25 [all_outputs]

# PORT BUDGETS
# Inputs arrive at 70 % of the period and outputs are needed at 80 % of it,
# both counted from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget [expr {round(0.70 * $clk_period)}]
set output_budget [expr {round(0.80 * $clk_period)}]
set_input_delay {*}$outside -max $input_budget [all_inputs -no_clocks]
# The scan inputs run from the top's ports through its repeaters with no
# register, so the top keeps 75 % of the period for them.
set scan_budget [expr {round(0.75 * $clk_period)}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
