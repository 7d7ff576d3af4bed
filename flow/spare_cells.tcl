# SPARE CELL GROUPS
# Groups on a staggered lattice over the standard-cell area: rows spare_pitch apart, groups twice that along a
# row, alternate rows shifted by one pitch. Every point of the plane then lies within spare_pitch (Manhattan)
# of a lattice point, so the pitch stays below the specification's 300 um by the room that moving a group off
# a macro and the later legalization take. The lattice is shifted up by spare_shift, the shift of those tried
# at this pitch that leaves the farthest cell nearest to a group, since groups pushed off the macros leave gaps.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_pitch [expr {round(250 * $dbu)}]
set spare_shift [expr {round(93.75 * $dbu)}]
set spare_reach [expr {round(280 * $dbu)}]
set spare_clearance [expr {round(10 * $dbu)}]
set spare_row_width [expr {round(28 * $dbu)}]

# CONTENTS
# Inputs are tied low, the flops' reset high, and the NAND and AND inputs high too, which fills the high tie
# and saves a low one. A tie drives at most eight inputs, the specification's fanout limit. The free tie pair
# stays open for a metal-only change. The 30 inputs need four ties, and a fifth only where the step after the
# tree adds all three spare drivers (33 inputs).
set spare_roles {
  flop_0 sg13g2_sdfrbpq_1 buffer sg13g2_buf_8 delay sg13g2_dlygate4sd3_1
  flop_1 sg13g2_sdfrbpq_1 mux sg13g2_mux2_1 xor sg13g2_xor2_1 nand_0 sg13g2_nand2_1
  nand_1 sg13g2_nand2_1 nor_0 sg13g2_nor2_1 nor_1 sg13g2_nor2_1 aoi sg13g2_a21oi_1
  inverter_0 sg13g2_inv_1 inverter_1 sg13g2_inv_1 tie_low sg13g2_tielo tie_high sg13g2_tiehi
}
set spare_high_inputs {flop_0 RESET_B flop_1 RESET_B nand_0 {A B} nand_1 {A B} aoi {A1 A2}}
set spare_tie_fanout 8

# OBSTACLES
# Macros and the floorplan's keep-outs around them. The row cuts are left out: legalization moves a group's
# cells past them by a few sites.
set obstacles {}
set row_cut_limit [expr {5 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] - [$box xMin] <= $row_cut_limit} continue
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# The 40 um in front of each macro's pin edge, which faces the channel, hold its stations. Groups legalized
# there pushed the stations of the lane 0 tap macros aside, their leaves changed, and the best split left
# the macros' hold 0.06 to 0.09 ns short, which took 188 delay cells in front of macro pins against 16 with
# the band kept clear (run 033).
set channel_band [expr {round(40 * $dbu)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 > $core_middle} {
    lappend obstacles [list [$box xMin] [expr {[$box yMin] - $channel_band}] [$box xMax] [$box yMin]]
  } else {
    lappend obstacles [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $channel_band}]]
  }
}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[string match CORE* [$master getType]]} {
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# STANDARD-CELL AREA
# Points of the core off every obstacle, so that the groups cover the whole area that later stages can fill,
# beside the cells placed so far.
set sample_step [expr {round(20 * $dbu)}]
for {set y [expr {[$core yMin] + $sample_step / 2}]} {$y < [$core yMax]} {incr y $sample_step} {
  for {set x [expr {[$core xMin] + $sample_step / 2}]} {$x < [$core xMax]} {incr x $sample_step} {
    set free 1
    foreach box $obstacles {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set free 0
        break
      }
    }
    if {$free} { lappend cells [list $x $y] }
  }
}

# GROUP SIZE
# Cells in rows of at most spare_row_width, in the order of spare_roles, the input ties last.
set low_inputs 0
set high_inputs 0
proc spare_tied_high {role pin} {
  upvar 1 spare_high_inputs high
  return [expr {[dict exists $high $role] && $pin in [dict get $high $role]}]
}
foreach {role master_name} $spare_roles {
  set master [$db findMaster $master_name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
    if {[spare_tied_high $role [$mterm getName]]} { incr high_inputs } else { incr low_inputs }
  }
}
set spare_layout $spare_roles
for {set index 0} {$index < ($low_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr index} {
  lappend spare_layout input_low_$index sg13g2_tielo
}
for {set index 0} {$index < ($high_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr index} {
  lappend spare_layout input_high_$index sg13g2_tiehi
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set offsets {}
set x 0
set row 0
set group_width 0
foreach {role master_name} $spare_layout {
  set width [[$db findMaster $master_name] getWidth]
  if {$x > 0 && $x + $width > $spare_row_width} {
    set x 0
    incr row
  }
  lappend offsets $role [list $x [expr {$row * $row_height}]]
  incr x $width
  set group_width [expr {max($group_width, $x)}]
}
set group_height [expr {($row + 1) * $row_height}]

# PLACES
# A lattice point on a macro, its keep-out or the core's edge moves to the nearest place where the whole
# group fits with spare_clearance around it. The flow sources its hooks inside a procedure, so what the
# procedures below share is global.
set ::spare_obstacles $obstacles
set ::spare_half_width [expr {$group_width / 2 + $spare_clearance}]
set ::spare_half_height [expr {$group_height / 2 + $spare_clearance}]
set ::spare_bounds [list [expr {[$core xMin] + $::spare_half_width}] [expr {[$core yMin] + $::spare_half_height}] \
  [expr {[$core xMax] - $::spare_half_width}] [expr {[$core yMax] - $::spare_half_height}]]

proc spare_blocking {x y} {
  global spare_obstacles spare_half_width spare_half_height
  set half_width $spare_half_width
  set half_height $spare_half_height
  set found {}
  foreach box $spare_obstacles {
    lassign $box x1 y1 x2 y2
    if {$x + $half_width > $x1 && $x - $half_width < $x2 && $y + $half_height > $y1 && $y - $half_height < $y2} {
      lappend found $box
    }
  }
  return $found
}

proc spare_clamp {x y} {
  lassign $::spare_bounds low_x low_y high_x high_y
  return [list [expr {min(max($x, $low_x), $high_x)}] [expr {min(max($y, $low_y), $high_y)}]]
}

# Of the places found, the one nearest to the farthest cell of the lattice point's share, given as the extent
# of that share in the turned frame below.
proc spare_place {x y extent} {
  lassign $extent low_u high_u low_v high_v
  set half_width $::spare_half_width
  set half_height $::spare_half_height
  set best {}
  set pending [list [spare_clamp $x $y]]
  for {set depth 0} {$depth < 4 && [llength $pending]} {incr depth} {
    set next {}
    foreach point $pending {
      lassign $point px py
      set blocking [spare_blocking $px $py]
      if {![llength $blocking]} {
        set u [expr {$px + $py}]
        set v [expr {$px - $py}]
        set farthest [expr {max($u - $low_u, $high_u - $u, $v - $low_v, $high_v - $v)}]
        set moved [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq {} || $farthest < [lindex $best 2] || ($farthest == [lindex $best 2] && $moved < [lindex $best 3])} {
          set best [list $px $py $farthest $moved]
        }
        continue
      }
      foreach box $blocking {
        lassign $box x1 y1 x2 y2
        lappend next [spare_clamp [expr {$x1 - $half_width}] $py] [spare_clamp [expr {$x2 + $half_width}] $py] \
          [spare_clamp $px [expr {$y1 - $half_height}]] [spare_clamp $px [expr {$y2 + $half_height}]]
      }
    }
    set pending [lsort -unique $next]
  }
  return $best
}

# LATTICE
# In the turned frame u = x + y, v = x - y the lattice is a square grid of pitch 2 spare_pitch, and Manhattan
# distance is the larger of the two differences, so each cell belongs to the grid point that rounds it.
set origin_x [expr {[$core xMin] + $spare_pitch / 2}]
set origin_y [expr {[$core yMin] + $spare_pitch / 2 + $spare_shift}]
set step [expr {2.0 * $spare_pitch}]
set points {}
foreach cell $cells {
  lassign $cell x y
  set a [expr {round(($x + $y - $origin_x - $origin_y) / $step)}]
  set b [expr {round(($x - $y - $origin_x + $origin_y) / $step)}]
  set key [list [expr {$a - $b}] [expr {int(floor(($a + $b) / 2.0))}]]
  set u [expr {$x + $y}]
  set v [expr {$x - $y}]
  if {[dict exists $points $key]} {
    lassign [dict get $points $key] low_u high_u low_v high_v
    dict set points $key [list [expr {min($low_u, $u)}] [expr {max($high_u, $u)}] [expr {min($low_v, $v)}] \
      [expr {max($high_v, $v)}]]
  } else {
    dict set points $key [list $u $u $v $v]
  }
}
set rows [lsort -integer -unique [lmap key [dict keys $points] {lindex $key 0}]]
set columns [lsort -integer -unique [lmap key [dict keys $points] {lindex $key 1}]]
set first_row [lindex $rows 0]
set first_column [lindex $columns 0]

set groups {}
foreach key [lsort -dictionary [dict keys $points]] {
  lassign $key k j
  set x [expr {$origin_x + $j * 2 * $spare_pitch + ($k % 2) * $spare_pitch}]
  set y [expr {$origin_y + $k * $spare_pitch}]
  set place [spare_place $x $y [dict get $points $key]]
  if {$place eq {}} { error "spare cells: no place for the group of lattice point $k $j near ($x, $y)" }
  lassign $place px py
  lappend groups [list "spare_[expr {$k - $first_row}]_[expr {$j - $first_column}]" $px $py]
}

# COVERAGE
set worst 0
set uncovered 0
foreach cell $cells {
  lassign $cell x y
  set nearest {}
  foreach group $groups {
    lassign $group name gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$nearest eq {} || $distance < $nearest} { set nearest $distance }
  }
  set worst [expr {max($worst, $nearest)}]
  if {$nearest > $spare_reach} { incr uncovered }
}
puts "spare cells: [llength $groups] groups, farthest cell or free point [format %.1f [expr {double($worst) / $dbu}]] um\
  from a group"
if {$uncovered} {
  error "spare cells: $uncovered cells or free points over [expr {$spare_reach / $dbu}] um from every group"
}

# CELLS AND TIES
set first_row_y [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set spare_cells 0
foreach group $groups {
  lassign $group name gx gy
  set left [expr {$gx - $group_width / 2}]
  set bottom [expr {$first_row_y + ($gy - $group_height / 2 - $first_row_y) / $row_height * $row_height}]
  set instances {}
  foreach {role master_name} $spare_layout {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$role]
    lassign [dict get $offsets $role] dx dy
    $inst setLocation [expr {$left + $dx}] [expr {$bottom + $dy}]
    $inst setPlacementStatus PLACED
    dict set instances $role $inst
    incr spare_cells
  }
  set low_pins {}
  set high_pins {}
  foreach {role master_name} $spare_roles {
    foreach iterm [[dict get $instances $role] getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK} || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
      if {[spare_tied_high $role [[$iterm getMTerm] getName]]} { lappend high_pins $iterm } else { lappend low_pins $iterm }
    }
  }
  # A net never takes its cell's name, which a netlist cannot hold twice.
  foreach {kind pins output} [list low $low_pins L_LO high $high_pins L_HI] {
    for {set index 0} {$index * $spare_tie_fanout < [llength $pins]} {incr index} {
      set tie [dict get $instances input_${kind}_$index]
      set net [odb::dbNet_create $block ${name}_input_${kind}_${index}_net]
      [$tie findITerm $output] connect $net
      foreach iterm [lrange $pins [expr {$index * $spare_tie_fanout}] [expr {($index + 1) * $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
    }
  }
  # A dont_touch flop stops the tree builder, so the flops stay free.
  dict for {role inst} $instances {
    if {![string match flop_* $role]} { $inst setDoNotTouch 1 }
  }
}
global_connect
puts "spare cells: $spare_cells cells in [llength $groups] groups of [expr {[llength $spare_layout] / 2}]"
