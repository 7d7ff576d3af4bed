source $::env(BALLARAT_FLOW_DIR)/revision_cells.tcl
file mkdir $::env(BALLARAT_DEF_DIR)
write_def $::env(BALLARAT_DEF_DIR)/3_3_place_gp.def
