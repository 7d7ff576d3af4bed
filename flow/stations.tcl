# Bus station flops, placed and fixed before global placement. A station flop whose D or Q net reaches a
# macro pin stands in front of that pin; one that reaches no macro (history stations along the channel)
# stands at its share of the way from the history macro to its lane. Sourced from the generated
# floorplan script, which sets block, dbu, channel, history_x, lane_x and pin_keepout.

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

  # Past the row's end: the rightmost free x before it.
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
# Cells sorted by target x go to the row and slot with the least displacement; rows further from the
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

set ::taken {}
foreach row $rows { dict set ::taken [lindex $row 0] {} }

# STATION FLOPS AND THEIR MACRO PINS
set at_macro {}
set in_channel {}
foreach inst [$block getInsts] {
  if {![string match *_station* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set macro_pin {}
  foreach pin {D Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} { set macro_pin $other }
    }
  }
  if {$macro_pin ne {}} {
    set macro [$macro_pin getInst]
    lassign [$macro_pin getAvgXY] ok x y
    dict lappend at_macro [$macro getName] [list $inst $x]
  } elseif {[regexp {([A-Za-z0-9_]*_station[A-Za-z0-9_]*)} [$inst getName] -> group]} {
    dict lappend in_channel $group $inst
  }
}

# AGAINST THE MACROS' PIN EDGES
dict for {name cells} $at_macro {
  set box [[$block findInst $name] getBBox]
  if {[[$block findInst $name] getOrient] eq "R0"} {
    set candidate_rows [rows_from $rows [expr {[$box yMin] - round($pin_keepout * $dbu)}] down 10]
  } else {
    set candidate_rows [rows_from $rows [expr {[$box yMax] + round($pin_keepout * $dbu)}] up 10]
  }
  place_group $cells $candidate_rows
  puts "stations: [llength $cells] flops in front of $name"
}

# ALONG THE CHANNEL
# A bus's stations count from the centre outward (west_0 is the one nearest the history macro) and share the
# way from the history macro to their lane equally.
set middle [expr {round(([lindex $channel 0] + [lindex $channel 1]) / 2.0 * $dbu)}]
set low_rows [rows_from $rows $middle down 12]
set high_rows [rows_from $rows $middle up 12]
set channel_rows {}
foreach low $low_rows high $high_rows { lappend channel_rows $high $low }
set buses {}
dict for {group cells} $in_channel {
  if {[regexp {u_([a-z0-9]+)_station_(west|east)_([0-9]+)$} $group -> bus side index]} {
    dict lappend buses "$bus $side" [list $index $group]
  } else {
    utl::info FLW 902 "station $group: no macro pin and no channel slot, left to the placer"
  }
}
dict for {key stations} $buses {
  lassign $key bus side
  set lane [expr {$side eq "west" ? "lane_cluster_0" : "lane_cluster_1"}]
  set count [llength $stations]
  foreach station [lsort -integer -index 0 $stations] {
    lassign $station index group
    set x [expr {$history_x + ($index + 1) * ([dict get $lane_x $lane] - $history_x) / ($count + 1)}]
    set cells {}
    foreach inst [dict get $in_channel $group] { lappend cells [list $inst [expr {round($x * $dbu)}]] }
    place_group $cells $channel_rows
    puts "stations: [llength $cells] flops of $group at x = [format %.1f $x] um"
  }
}
