set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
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
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl

source $::env(BALLARAT_FLOW_DIR)/extraction.tcl
extract_corners $::env(ECO_WORK)/routed

set report [open $::env(ECO_WORK)/eco.txt w]
with_output_to_variable text {report_worst_slack -min -digits 3}
puts $report "figure before_hold_slack_ns [lindex $text end]"
with_output_to_variable text {report_worst_slack -max -digits 3}
puts $report "figure before_setup_slack_ns [lindex $text end]"

# REPAIR
# This extraction reads hold within 0.01 ns of the sign-off's, while the global routes' estimate read up to
# 0.11 ns more than the routed wires give (run 021). Hold is therefore repaired again here, and shift mode is
# repaired here only.
set margin $::env(ECO_HOLD_MARGIN)
remove_fillers
set before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental

# The estimates up to global route read routed loads about a fifth light, so the lane multipliers lose
# about 0.6 ns of setup by detailed routing (run 020). The functional stage sizes and buffers them here, on
# the extraction that the sign-off makes, before the hold cells go in.
if {$::env(ECO_SETUP_MARGIN) ne ""} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap,buffer"
}
source $::env(ECO_HOLD_REPAIR)
detailed_placement
check_placement -verbose
puts $report "figure cells_added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $::env(ECO_WORK)/route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT)
with_output_to_variable text {report_worst_slack -min -digits 3}
puts $report "figure after_hold_slack_ns [lindex $text end]"
with_output_to_variable text {report_worst_slack -max -digits 3}
puts $report "figure after_setup_slack_ns [lindex $text end]"
close $report
