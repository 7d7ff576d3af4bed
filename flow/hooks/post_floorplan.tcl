source $::env(BALLARAT_FLOW_DIR)/scan_swap.tcl

# PORT PINS
# A signal port's pin lies on its bond pad, whose pin reaches from Metal2 to TopMetal2. The pin moves from
# TopMetal2 to Metal5, so that no signal net has a shape above the signal layers.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      odb::dbBox_create $moved [expr {$layer eq "TopMetal2" ? $metal5 : [[ord::get_db_tech] findLayer $layer]}] $x1 $y1 $x2 $y2
    }
    $moved setPlacementStatus $status
  }
}
file mkdir $::env(BALLARAT_DEF_DIR)
write_def $::env(BALLARAT_DEF_DIR)/2_1_floorplan.def
