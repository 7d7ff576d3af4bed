source $::env(BALLARAT_FLOW_DIR)/pad_straps.tcl
source $::env(BALLARAT_FLOW_DIR)/pad_synchronizers.tcl
source $::env(BALLARAT_FLOW_DIR)/row_cuts.tcl
file mkdir $::env(BALLARAT_DEF_DIR)
write_def $::env(BALLARAT_DEF_DIR)/2_4_floorplan_pdn.def
