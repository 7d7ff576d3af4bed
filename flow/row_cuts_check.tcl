# ROW CUTS HELD
# No cell or fill cell may stand in a row cut (flow/row_cuts.tcl), or its rows' tie Activ joins again.
set block [ord::get_db_block]
set row_cut_limit [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set core [$block getCoreArea]
set columns {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] - [$box xMin] > $row_cut_limit} continue
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} { error "row cuts: a cut at [$box xMin] lies outside the core" }
  lappend columns [list [$box xMin] [$box xMax]]
}
if {[llength $columns] < 60} { error "row cuts: the layout has [llength $columns], not one every 208 sites" }
set inside {}
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach column $columns {
    lassign $column x1 x2
    if {[$box xMin] < $x2 && [$box xMax] > $x1} { lappend inside [$inst getName] }
  }
}
if {[llength $inside]} {
  error "row cuts: [llength $inside] cells stand in a cut, first [lrange $inside 0 4]"
}
puts "row cuts: [llength $columns] columns clear"
