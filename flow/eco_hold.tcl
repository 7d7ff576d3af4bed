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

# EXTRACTION
# One extraction with the kit's rules. The slow corner reads it with 12% more capacitance and the fast one
# with 12% less.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef $::env(ECO_WORK)/routed.spef
write_spef $spef
set nominal [read [open $spef]]
foreach {scene scale} {slow 1.12 fast 0.88} {
  set file [open $::env(ECO_WORK)/routed_$scene.spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $file
  read_spef -corner $scene $::env(ECO_WORK)/routed_$scene.spef
}
unset nominal

set report [open $::env(ECO_WORK)/eco.txt w]
with_output_to_variable text {report_worst_slack -min -digits 3}
puts $report "figure before_hold_slack_ns [lindex $text end]"
with_output_to_variable text {report_worst_slack -max -digits 3}
puts $report "figure before_setup_slack_ns [lindex $text end]"

# REPAIR
# Routed wires took about 0.1 ns of the flow's hold margin back, so the margin is restored here. Shift mode is
# repaired here only.
set margin $::env(ECO_HOLD_MARGIN)
remove_fillers
set before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
source $::env(ECO_HOLD_REPAIR)
detailed_placement
check_placement -verbose
puts $report "figure hold_cells_added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $::env(ECO_WORK)/route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT)
close $report
