source $::env(BALLARAT_FLOW_DIR)/views.tcl
source $::env(BALLARAT_FLOW_DIR)/views_paths.tcl
set corner [lindex $corners 0]

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_corner_parasitics
report_port_slacks flat $corner

write_timing_model -library_name ballarat_$corner -cell_name ballarat $views/ballarat_$corner.lib
