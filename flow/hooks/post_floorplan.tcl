source $::env(BALLARAT_FLOW_DIR)/scan_swap.tcl
file mkdir $::env(BALLARAT_DEF_DIR)
write_def $::env(BALLARAT_DEF_DIR)/2_1_floorplan.def
