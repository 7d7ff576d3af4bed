global dbu top_metal1 top_metal2 clearance
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set ring_via [$block findVia via6_7_10000_10000_5_5_1960_1960]
if {$ring_via eq "NULL"} { error "pad straps: the ring's TopVia2 array is missing" }
set clearance [expr {5 * $dbu}]
set via_pitch [expr {10 * $dbu}]

proc um {value} { return [expr {round($value * $::dbu)}] }

# RING SIDES
# The TopMetal2 sides of a net's ring that run along the north and south edges, as {y_low y_high}.
proc ring_sides {net} {
  set sides {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $::top_metal2 || [$box getWireShapeType] ne "RING"} continue
      if {[$box getDX] > [$box getDY]} { lappend sides [list [$box yMin] [$box yMax]] }
    }
  }
  return [lsort -integer -index 0 $sides]
}

# FREE SPAN
# The widest part of {x1 x2} that keeps the clearance from every TopMetal1 box of another net across the
# rows y1 to y2.
proc free_span {x1 x2 y1 y2 other} {
  set spans [list [list $x1 $x2]]
  foreach wire [$other getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $::top_metal1} continue
      if {[$box yMax] <= $y1 - $::clearance || [$box yMin] >= $y2 + $::clearance} continue
      set cut_low [expr {[$box xMin] - $::clearance}]
      set cut_high [expr {[$box xMax] + $::clearance}]
      set kept {}
      foreach span $spans {
        lassign $span low high
        if {$cut_high <= $low || $cut_low >= $high} { lappend kept $span; continue }
        if {$cut_low > $low} { lappend kept [list $low $cut_low] }
        if {$cut_high < $high} { lappend kept [list $cut_high $high] }
      }
      set spans $kept
    }
  }
  set best {}
  foreach span $spans {
    if {$best eq {} || [lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} { set best $span }
  }
  return $best
}

# STRAPS
# The core ring reaches the pad ring only through the I/O fillers at the west and east ends, so every core
# supply pad gets its own strap to the ring.
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
lassign [ring_sides $vdd] vdd_south vdd_north
lassign [ring_sides $vss] vss_south vss_north
set straps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set south [expr {[$box yMax] < [[$block getCoreArea] yMin]}]
  # Pad rails in the cell's own frame (vdd on TopMetal2 141.5 to 156.5 um, vss on TopMetal1 160 to 178 um),
  # mirrored in y on the north edge
  if {$master eq "sg13g2_IOPadVdd"} {
    lassign [expr {$south ? $vdd_south : $vdd_north}] ring_low ring_high
    if {$south} {
      set y1 [expr {[$box yMin] + [um 141.5]}]
      set y2 $ring_high
    } else {
      set y1 $ring_low
      set y2 [expr {[$box yMax] - [um 141.5]}]
    }
    # Two fingers of 28 um, since TopMetal2 over 30 um wide needs slits (Slt.c.TM2 of the kit's extra rules)
    set wire [odb::dbSWire_create $vdd ROUTED]
    foreach {left right} {7.5 35.5 44.5 72.5} {
      odb::dbSBox_create $wire $top_metal2 [expr {$x0 + [um $left]}] $y1 [expr {$x0 + [um $right]}] $y2 STRIPE
    }
  } else {
    lassign [expr {$south ? $vss_south : $vss_north}] ring_low ring_high
    if {$south} {
      set y1 [expr {[$box yMin] + [um 160]}]
      set y2 $ring_high
    } else {
      set y1 $ring_low
      set y2 [expr {[$box yMax] - [um 160]}]
    }
    set span [free_span [expr {$x0 + [um 5]}] [expr {$x0 + [um 75]}] $y1 $y2 $vdd]
    if {$span eq {} || [lindex $span 1] - [lindex $span 0] < $via_pitch} {
      utl::warn FLW 903 "pad straps: no room for a VSS strap at [$inst getName]"
      continue
    }
    # Strap width a whole number of vias
    lassign $span low high
    set count [expr {($high - $low) / $via_pitch}]
    set high [expr {$low + $count * $via_pitch}]
    # The grid's own VSS straps that reach the ring here, which already have vias onto it
    set taken {}
    foreach other [$vss getSWires] {
      foreach box [$other getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $top_metal1} continue
        if {[$box yMax] < $ring_low || [$box yMin] > $ring_high || [$box getDX] >= [$box getDY]} continue
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
    # Fingers of two via slots (20 um) with one slot between them, since TopMetal1 over 30 um wide needs slits
    # (Slt.c.TM1 of the kit's extra rules). The pattern starts where every grid strap in reach lies inside a
    # finger or keeps the clearance from all of them, so that no gap of a slot ends beside one.
    set fingers {}
    foreach phase {0 1 2} {
      set fingers {}
      for {set index 0} {$index < $count} {incr index} {
        if {($index + $phase) % 3 == 2} continue
        set slot_low [expr {$low + $index * $via_pitch}]
        if {[llength $fingers] && [lindex $fingers end 1] == $slot_low} {
          lset fingers end 1 [expr {$slot_low + $via_pitch}]
        } else {
          lappend fingers [list $slot_low [expr {$slot_low + $via_pitch}]]
        }
      }
      set clear 1
      foreach span $taken {
        lassign $span span_low span_high
        foreach finger $fingers {
          lassign $finger finger_low finger_high
          set inside [expr {$span_low >= $finger_low && $span_high <= $finger_high}]
          set apart [expr {$span_high + $clearance <= $finger_low || $span_low - $clearance >= $finger_high}]
          if {!$inside && !$apart} { set clear 0 }
        }
      }
      if {$clear} break
      set fingers {}
    }
    if {![llength $fingers]} { error "pad straps: no finger pattern clears the grid straps at [$inst getName]" }
    set wire [odb::dbSWire_create $vss ROUTED]
    foreach finger $fingers {
      odb::dbSBox_create $wire $top_metal1 [lindex $finger 0] $y1 [lindex $finger 1] $y2 STRIPE
    }
    # Vias on the fingers' slots, except where a grid strap has its own
    set via_y [expr {($ring_low + $ring_high) / 2}]
    foreach finger $fingers {
      lassign $finger finger_low finger_high
      for {set slot_low $finger_low} {$slot_low < $finger_high} {incr slot_low $via_pitch} {
        set slot_high [expr {$slot_low + $via_pitch}]
        set free 1
        foreach span $taken {
          if {[lindex $span 0] < $slot_high + $clearance && [lindex $span 1] > $slot_low - $clearance} { set free 0 }
        }
        if {$free} { odb::dbSBox_create $wire $ring_via [expr {$slot_low + $via_pitch / 2}] $via_y STRIPE }
      }
    }
  }
  incr straps
}
puts "pad straps: $straps supply pads joined to the core ring"
