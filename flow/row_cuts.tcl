# ROW CUTS
# Every cell and fill cell carries tie Activ along its top and bottom edges, which abutting cells join into
# one polygon a row long. The extra DRC rules' front-end part pairs such a polygon with every gate of its
# row and ran for hours on release 1.4's die, so a column five sites wide every 208 sites (99.84 um) stays
# free of cells and fill cells. The cells' NWell reaches 0.24 um past their edges, and five sites keep it
# 1.92 um apart, over the 1.80 um of NW.b1 and the 0.62 um of NW.b; two sites broke NW.b. In a row where
# a cell is already placed on the column, that row's piece of the cut moves right past the cell.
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

# The first site at or right of x where a cut of the given width meets no placed cell between y1 and y2.
# The flow sources its hooks inside a procedure, so everything comes in as an argument.
proc row_cut_place {x y1 y2 placed origin site_width width} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $placed {
      lassign $box a b c d
      if {$x < $c && $x + $width > $a && $y1 < $d && $y2 > $b} {
        set x [expr {$origin + int(ceil(double($c - $origin) / $site_width)) * $site_width}]
        set moved 1
      }
    }
  }
  return $x
}

set row_cuts 0
set pieces 0
set moved_most 0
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
      set moved [row_cut_place $x [expr {max($y1, $bottom)}] $y2 $placed [$core xMin] $site_width $row_cut_width]
      set moved_most [expr {max($moved_most, $moved - $x)}]
      if {$moved + $row_cut_width <= [$core xMax]} {
        odb::dbBlockage_create $block $moved [expr {max($y1, $bottom)}] [expr {$moved + $row_cut_width}] $y2
        incr pieces
      }
      set bottom $y2
    }
  }
  if {$bottom < [$core yMax]} {
    odb::dbBlockage_create $block $x $bottom [expr {$x + $row_cut_width}] [$core yMax]
    incr pieces
  }
  incr row_cuts
}
puts "row cuts: $row_cuts columns of [expr {double($row_cut_width) / $dbu}] um in $pieces pieces, moved past placed\
  cells by at most [expr {double($moved_most) / $dbu}] um"
