set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax]]
}
set rows [lsort -integer -index 0 $rows]

# ROWS BY DISTANCE
# Rows below a limit going down (toward the channel from a north macro), or above it going up.
proc rows_from {rows limit direction count} {
  set found {}
  if {$direction eq "down"} {
    foreach row [lreverse $rows] {
      if {[lindex $row 0] + $::row_height <= $limit} { lappend found $row }
    }
  } else {
    foreach row $rows {
      if {[lindex $row 0] >= $limit} { lappend found $row }
    }
  }
  return [lrange $found 0 [expr {$count - 1}]]
}

# FREE SLOT
# Leftmost free x at or after target in one row, given the intervals already taken there.
proc free_slot {taken row target width} {
  lassign $row y orient x1 x2
  set x [expr {$x1 + int(ceil(double($target - $x1) / $::site_width)) * $::site_width}]
  if {$x < $x1} { set x $x1 }
  set moved 1
  while {$moved} {
    set moved 0
    foreach interval [dict get $taken $y] {
      lassign $interval a b
      if {$x < $b && $x + $width > $a} {
        set x [expr {$x1 + int(ceil(double($b - $x1) / $::site_width)) * $::site_width}]
        set moved 1
      }
    }
  }
  if {$x + $width <= $x2} { return $x }

  # Past the row's end, the rightmost free x before it
  set x [expr {$x1 + int(floor(double($x2 - $width - $x1) / $::site_width)) * $::site_width}]
  set moved 1
  while {$moved && $x >= $x1} {
    set moved 0
    foreach interval [dict get $taken $y] {
      lassign $interval a b
      if {$x < $b && $x + $width > $a} {
        set x [expr {$x1 + int(floor(double($a - $width - $x1) / $::site_width)) * $::site_width}]
        set moved 1
      }
    }
  }
  if {$x < $x1} { return -1 }
  return $x
}

# PLACE A GROUP
# Cells sorted by target x go to the row and slot with the least displacement. Rows further from the
# macro cost their distance.
proc place_group {cells candidate_rows} {
  foreach entry [lsort -integer -index 1 $cells] {
    lassign $entry inst target
    set width [[$inst getMaster] getWidth]
    set best {}
    set index 0
    foreach row $candidate_rows {
      set x [free_slot $::taken $row $target $width]
      if {$x >= 0} {
        set cost [expr {abs($x - $target) + $index * $::row_height}]
        if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $x $row] }
      }
      incr index
    }
    if {$best eq {}} {
      utl::warn FLW 901 "no slot for station flop [$inst getName]"
      continue
    }
    lassign $best cost x row
    lassign $row y orient
    dict lappend ::taken $y [list $x [expr {$x + $width}]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

# Each row's taken intervals, keyed by its y.
set ::taken {}
foreach row $rows { dict set ::taken [lindex $row 0] {} }
