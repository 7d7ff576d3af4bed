set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set results $::env(ORFS_RESULTS)
set macros {
  RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
}

# VIEWS
define_corners slow fast
foreach {corner cells pads memories} {
  slow sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $kit/sg13g2_io/lib/$pads.lib
  foreach macro $macros { read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$memories.lib }
}
read_db $::env(FINISH_INPUT)
read_sdc $results/5_route.sdc

# FINAL DEF AND NETLIST
# Written before extraction, which drops the router's patches from the database.
global_connect
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 bondpad_70x70} $results/6_final.v
file copy -force $results/6_final.def $::env(BALLARAT_BUILD)/final.def

# ROUTED TIMING
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(BALLARAT_FLOW_DIR)/extraction.tcl
extract_corners $results/6_final
source $::env(BALLARAT_FLOW_DIR)/stage_report.tcl
stage_report routed
set file [open $::env(BALLARAT_BUILD)/routed_timing.txt a]
with_output_to_variable text {check_antennas}
if {[regexp {Found (\d+) net violations} $text -> nets]} { puts $file "figure antenna_nets $nets" }
with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $file "figure electrical_violations [regexp -all -line {\(VIOLATED\)} $text]"
close $file
