# ROW CUTS
# Every cell and fill cell carries tie Activ along its top and bottom edges, which abutting cells join into
# one polygon a row long. The extra DRC rules' front-end part pairs such a polygon with every gate of its
# row and ran for hours on release 1.4's die, so a column five sites wide every 208 sites (99.84 um) stays
# free of cells and fill cells. The cells' NWell reaches 0.24 um past their edges, and five sites keep it
# 1.92 um apart, over the 1.80 um of NW.b1 and the 0.62 um of NW.b; two sites broke NW.b. A row where a
# cell is already placed on the column stays uncut there. Moving that row's piece instead left it beside
# its NWell neighbour's at an offset that broke NW.b too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_cut_width [expr {5 * $site_width}]
set row_cut_pitch [expr {208 * $site_width}]

set placed {}
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax]} continue
  lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set row_cuts 0
set pieces 0
set skipped 0
for {set x [expr {[$core xMin] + $row_cut_pitch}]} {$x + $row_cut_width <= [$core xMax]} {incr x $row_cut_pitch} {
  # rows that a placed cell holds on the column
  set held {}
  foreach box $placed {
    lassign $box a b c d
    if {$x < $c && $x + $row_cut_width > $a} { lappend held [list $b $d] }
  }
  set held [lsort -integer -index 0 $held]
  set bottom [$core yMin]
  foreach span $held {
    lassign $span y1 y2
    if {$y1 > $bottom} {
      odb::dbBlockage_create $block $x $bottom [expr {$x + $row_cut_width}] $y1
      incr pieces
    }
    if {$y2 > $bottom} {
      set bottom $y2
      incr skipped
    }
  }
  if {$bottom < [$core yMax]} {
    odb::dbBlockage_create $block $x $bottom [expr {$x + $row_cut_width}] [$core yMax]
    incr pieces
  }
  incr row_cuts
}
puts "row cuts: $row_cuts columns of [expr {double($row_cut_width) / $dbu}] um in $pieces pieces, $skipped rows left\
  uncut where a cell was placed"
