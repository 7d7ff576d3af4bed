# Setup repair on the placement, so that the placed timing stands for the netlist that the tree will get.
# Hold waits for the tree.
repair_timing -setup -setup_margin 0.0 -skip_last_gasp
# Spares join after the repair, so that it leaves them alone, and before detailed placement, which legalizes them.
source $::env(BALLARAT_FLOW_DIR)/spare_cells.tcl
file mkdir $::env(BALLARAT_DEF_DIR)
write_def $::env(BALLARAT_DEF_DIR)/3_4_place_resized.def
