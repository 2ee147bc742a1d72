# ldm_slice, scan shift mode at 25 MHz on the functional clock tree

# Clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Test mode is held high for the whole test. The scan enable is left free, so that its fall
# before a capture edge and its rise after it are timed at the shift period.
set_case_analysis 1 [get_ports test_mode]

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

# Every port gets 10 ns outside the slice, from the mean register clock arrival, and 0.1 ns
# outside is kept for hold
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.1 $inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.1 [all_outputs]
