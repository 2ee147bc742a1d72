# ldm_top, functional mode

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

# Budgets count from the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Descriptor bus, from the abutting packet processor
set desc_inputs [get_ports {desc_data[*] desc_side[*] desc_valid}]
set_input_delay {*}$outside -max 3.2 $desc_inputs
set_input_delay {*}$outside -min 0.0 $desc_inputs
set_output_delay {*}$outside -max 3.2 [get_ports desc_ready]
set_output_delay {*}$outside -min 0.0 [get_ports desc_ready]

# Result bus, toward capture flops beyond the neighbor's input stage
set res_outputs [get_ports {res_data[*] res_valid}]
set_output_delay {*}$outside -max 3.6 $res_outputs
set_output_delay {*}$outside -min 0.0 $res_outputs
set_input_delay {*}$outside -max 3.6 [get_ports res_ready]
set_input_delay {*}$outside -min 0.0 [get_ports res_ready]

# Functional mode holds the test controls low. The flow sets ::test_controls_free before it
# reads this file, so that it repairs the scan paths as well.
if {![info exists ::test_controls_free]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Reset and test
set test_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 3.2 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 3.2 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
