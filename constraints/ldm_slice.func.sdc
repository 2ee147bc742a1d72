# ldm_slice, functional mode

# Clock
create_clock -name clk -period 8.57 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM Liberty limits A_DOUT to 6.4e-14 pF, a value meant in farads. We hold those pins to
# 64 fF, the top of their delay tables, and sign-off lists them as macro pins.
set_max_capacitance 0.064 [get_pins -hierarchical */A_DOUT*]

# Functional mode holds the test controls low. The flow sets ::test_controls_free before it
# reads this file, so that it repairs the scan paths as well.
if {![info exists ::test_controls_free]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Budgets count from the mean register clock arrival. Every port gets 4.3 ns outside the slice,
# and 0.1 ns outside is kept for hold.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request side
set request_inputs [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -max 4.3 $request_inputs
set_input_delay {*}$outside -min 0.1 $request_inputs

# Result side
set result_outputs [get_ports {rsp_valid rsp_data[*] init_done}]
set_output_delay {*}$outside -max 4.3 $result_outputs
set_output_delay {*}$outside -min 0.1 $result_outputs

# Reset and test
set test_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 4.3 $test_inputs
set_input_delay {*}$outside -min 0.1 $test_inputs
set_output_delay {*}$outside -max 4.3 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.1 [get_ports {scan_out[*]}]
