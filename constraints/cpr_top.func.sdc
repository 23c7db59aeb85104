# CLOCKS
set clk_period 941
set pclk_period 10000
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
# Functional mode: the scan multiplexers and clock-gate test enables are held off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronisers are in the reset path, not bypassed.
set_case_analysis 0 [get_ports test_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# SYMBOL PORTS
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set_input_delay {*}$core_side -max 376 [get_ports s_axis_*]
set_input_delay {*}$core_side -min 0 [get_ports s_axis_*]
set_output_delay {*}$core_side -max 470 [get_ports m_axis_*]
set_output_delay {*}$core_side -min 0 [get_ports m_axis_*]

# APB PORTS
set apb_side [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_side -max 5000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 5000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# TEST PORTS
# Half the period of the chain's clock each way. The last chain is the pclk chain.
set scan_inputs [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]
set chain_count [llength $scan_inputs]
set pclk_chain [expr {$chain_count - 1}]
set clk_half [expr {round(0.5 * $clk_period)}]
set pclk_half [expr {round(0.5 * $pclk_period)}]
set clk_test_inputs [get_ports {scan_en test_mode}]
set clk_scan_outputs {}
for {set chain 0} {$chain < $pclk_chain} {incr chain} {
    lappend clk_test_inputs [get_ports scan_in[$chain]]
    lappend clk_scan_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$core_side -max $clk_half $clk_test_inputs
set_input_delay {*}$core_side -min 0 $clk_test_inputs
set_output_delay {*}$core_side -max $clk_half $clk_scan_outputs
set_output_delay {*}$core_side -min 0 $clk_scan_outputs
set_input_delay {*}$apb_side -max $pclk_half [get_ports scan_in[$pclk_chain]]
set_input_delay {*}$apb_side -min 0 [get_ports scan_in[$pclk_chain]]
set_output_delay {*}$apb_side -max $pclk_half [get_ports scan_out[$pclk_chain]]
set_output_delay {*}$apb_side -min 0 [get_ports scan_out[$pclk_chain]]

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
# Crossing, pclk to clk: bounded to one clk period, so a request and its held data arrive
# together; hold is not checked across unrelated clocks.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to $apb_to_core
set_false_path -hold -from [get_clocks pclk] -to $apb_to_core
# Crossing, clk to pclk: bounded to one clk period for the same reason.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to $core_to_apb
set_false_path -hold -from [get_clocks clk] -to $core_to_apb

# ASYNCHRONOUS RESETS
# rst_n and presetn assert asynchronously and release through two-flop synchronisers.
# They count from their own domain's clock edge, their paths are bounded to one clk period,
# and they have no hold check.
set_input_delay {*}$core_side 0 [get_ports rst_n]
set_input_delay {*}$apb_side 0 [get_ports presetn]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
