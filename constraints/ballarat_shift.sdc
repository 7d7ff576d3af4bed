# CLOCKS
# Every domain runs on the clk port through its clock mux.
create_clock -name scan_clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.34 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# The tree exists once this file is read again after clock tree synthesis, and at sign-off.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Clock muxes select clk, resets held inactive
set_case_analysis 1 [get_ports test_mode]
# Scan flops take SCD, every clock gate open
set_case_analysis 1 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN_CLK: ALL PORTS
# Every port sits on a pad, so the budgets count from the clock pin's edge.
set scan_outside [list -clock scan_clk]
set_input_delay {*}$scan_outside -max 10.0 [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -min 2.0 [all_inputs -no_clocks]
set_output_delay {*}$scan_outside -max 10.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]
