# ROW CUTS HELD
# No cell or fill cell may stand in a row cut (flow/row_cuts.tcl), or its row's tie Activ joins again.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_cut_limit [expr {5 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set bin_width [expr {10 * [$block getDbUnitsPerMicron]}]
set pieces 0
set bins [dict create]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] - [$box xMin] > $row_cut_limit} continue
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} { error "row cuts: a cut at [$box xMin] lies outside the core" }
  dict lappend bins [expr {[$box xMin] / $bin_width}] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr pieces
}
if {$pieces < 60} { error "row cuts: the layout has $pieces, not one every 208 sites" }

# A cut can lie at most one bin left of a cell's bin.
set inside {}
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  for {set bin [expr {[$box xMin] / $bin_width - 1}]} {$bin <= [$box xMax] / $bin_width} {incr bin} {
    if {![dict exists $bins $bin]} continue
    foreach cut [dict get $bins $bin] {
      lassign $cut x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        lappend inside [$inst getName]
      }
    }
  }
}
if {[llength $inside]} {
  error "row cuts: [llength $inside] cells stand in a cut, first [lrange $inside 0 4]"
}
puts "row cuts: $pieces pieces clear"
