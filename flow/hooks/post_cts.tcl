# Spares join after the tree, which builds leaves of four or five registers where they stand on the rows at
# its stage, and before the macro branches and spare leaf drivers, which need their places.
source $::env(BALLARAT_FLOW_DIR)/spare_cells.tcl
detailed_placement
# The GPIO budgets count from the registers' mean clock arrival, which exists only once the tree is built, so
# the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(BALLARAT_SDC)
source $::env(BALLARAT_FLOW_DIR)/port_delays.tcl
estimate_parasitics -placement
source $::env(BALLARAT_FLOW_DIR)/macro_clock.tcl
source $::env(BALLARAT_FLOW_DIR)/synchronizer_clock.tcl
source $::env(BALLARAT_FLOW_DIR)/spare_loads.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
file mkdir $::env(BALLARAT_DEF_DIR)
write_def $::env(BALLARAT_DEF_DIR)/4_1_cts.def
source $::env(BALLARAT_FLOW_DIR)/stage_report.tcl
stage_report cts
