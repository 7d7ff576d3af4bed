source $::env(BALLARAT_FLOW_DIR)/row_cuts_check.tcl
file mkdir $::env(BALLARAT_DEF_DIR)
write_def $::env(BALLARAT_DEF_DIR)/5_3_fillcell.def
