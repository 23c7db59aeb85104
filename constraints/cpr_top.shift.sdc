# CLOCKS
# Scan shift runs both clocks at 100 MHz.
set clk_period 10000
set pclk_period 10000
set crossing_bound 941
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST
# Shift mode: the scan multiplexers pass the chains and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset ports bypass their synchronisers, so resets are plain timed inputs.
set_case_analysis 1 [get_ports test_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT DELAYS
# Every port has half of the shift period each way, counted on the clock of its domain.
# The last scan chain is the pclk chain.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]
set half [expr {round(0.5 * $clk_period)}]
set chain_count [llength [get_ports scan_in[*]]]
set pclk_chain [expr {$chain_count - 1}]
set apb_inputs [get_ports [list presetn psel penable pwrite paddr[*] pwdata[*] scan_in\[$pclk_chain\]]]
set apb_outputs [get_ports [list prdata[*] pready pslverr scan_out\[$pclk_chain\]]]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[lsearch -exact $apb_inputs $port] < 0} {
        lappend core_inputs $port
    }
}
set core_outputs {}
foreach port [all_outputs] {
    if {[lsearch -exact $apb_outputs $port] < 0} {
        lappend core_outputs $port
    }
}
set_input_delay {*}$core_side -max $half $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max $half $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs
set_input_delay {*}$apb_side -max $half $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max $half $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# CROSSINGS
# The endpoints are found from the netlist: every register of one clock that a register of
# the other clock reaches. These are the synchronisers' first stages and the registers that
# load held data (the shadows and the status snapshot) behind a synchronised request.
proc crossing_endpoints {from_clock to_clock} {
    set reached {}
    foreach pin [get_fanout -from [all_registers -clock $from_clock -output_pins] -endpoints_only -flat] {
        dict set reached [get_full_name $pin] 1
    }
    set endpoints {}
    foreach pin [all_registers -clock $to_clock -data_pins] {
        if {[dict exists $reached [get_full_name $pin]]} {
            lappend endpoints $pin
        }
    }
    return $endpoints
}
set apb_to_core [crossing_endpoints pclk clk]
set core_to_apb [crossing_endpoints clk pclk]
# Crossing, pclk to clk: the same one-clk-period bound as in functional mode; hold is not
# checked across unrelated clocks.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to $apb_to_core
set_false_path -hold -from [get_clocks pclk] -to $apb_to_core
# Crossing, clk to pclk: the same bound.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $core_to_apb
set_false_path -hold -from [get_clocks clk] -to $core_to_apb
