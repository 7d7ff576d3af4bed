file mkdir $::env(BALLARAT_DEF_DIR)
write_def $::env(BALLARAT_DEF_DIR)/5_1_grt.def
source $::env(BALLARAT_FLOW_DIR)/stage_report.tcl
stage_report grt
