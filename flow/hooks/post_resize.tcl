# Setup repair on the placement, so that the placed timing stands for the netlist that the tree will get.
# Hold waits for the tree.
repair_timing -setup -setup_margin 0.0 -skip_last_gasp
file mkdir $::env(BALLARAT_DEF_DIR)
write_def $::env(BALLARAT_DEF_DIR)/3_4_place_resized.def
