# The stitch needs the cells where placement puts them. With every port already on its pad, the stage skipped
# its own placement, so it runs here.
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}
source $::env(BALLARAT_FLOW_DIR)/scan_stitch.tcl
file mkdir $::env(BALLARAT_DEF_DIR)
write_def $::env(BALLARAT_DEF_DIR)/3_1_place_gp_skip_io.def
