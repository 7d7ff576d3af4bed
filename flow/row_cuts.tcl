# ROW CUTS
# Every cell and fill cell carries tie Activ along its top and bottom edges, which abutting cells join into
# one polygon a row long. The extra DRC rules' front-end part pairs such a polygon with every gate of its
# row and ran for hours on release 1.4's die, so a column two sites wide every 208 sites (99.84 um) stays
# free of cells and fill cells. One site is too narrow, since the pSD of the cells on either side then
# breaks pSD.b. A column moves right by whole sites past a cell that is already placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_cut_width [expr {2 * $site_width}]
set row_cut_pitch [expr {208 * $site_width}]

set placed {}
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax]} continue
  lappend placed [list [$box xMin] [$box xMax]]
}

set row_cuts 0
set first {}
set moved_most 0
for {set x [expr {[$core xMin] + $row_cut_pitch}]} {$x + $row_cut_width <= [$core xMax]} {incr x $row_cut_pitch} {
  set left $x
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $placed {
      lassign $span x1 x2
      if {$left < $x2 && $left + $row_cut_width > $x1} {
        set left [expr {[$core xMin] + int(ceil(double($x2 - [$core xMin]) / $site_width)) * $site_width}]
        set moved 1
      }
    }
  }
  if {$left + $row_cut_width > [$core xMax]} break
  odb::dbBlockage_create $block $left [$core yMin] [expr {$left + $row_cut_width}] [$core yMax]
  if {$first eq {}} { set first $left }
  set moved_most [expr {max($moved_most, $left - $x)}]
  incr row_cuts
}
puts "row cuts: $row_cuts columns of [expr {double($row_cut_width) / $dbu}] um, the first at [expr {double($first) / $dbu}] um,\
  moved past placed cells by at most [expr {double($moved_most) / $dbu}] um"
