# clk at 5 ns, shorter than the 9 ns macro access, so the tap read stages must fail
create_clock -name clk -period 5.0 [get_ports clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 [all_outputs]
