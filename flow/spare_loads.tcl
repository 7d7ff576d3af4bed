# SPARE LEAF DRIVERS
# A spare flop taken into use joins a leaf of its clock edge and a reset net, which must have room for it
# under the specification's fanout limit of 8. Where no such net with at most seven loads has its driver
# within spare_reach of a group, the group gets a spare driver for that kind of net, since a metal-only change
# cannot add a cell: a buffer for the rising edge and for the reset, an inverter for the falling edge. Like
# the rest of the group its input is tied and its output open, so the tree and the reset nets stay as they
# are. Which groups need one is known only once the tree is built, hence this step after it.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_reach [expr {round(280 * $dbu)}]
set free_loads 7
# The flow sources its hooks inside a procedure, so the fanout limit that the procedure below reads is global.
set ::spare_tie_fanout 8
set spare_drivers {rise {clock_rise sg13g2_buf_2} fall {clock_fall sg13g2_inv_2} reset {reset sg13g2_buf_2}}

# A pad's pad pin is an inout, so loads are told from drivers by the pin's own direction.
proc spare_is_load {iterm} {
  return [expr {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] in {INPUT INOUT}}]
}

proc spare_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
  }
  return {}
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_other {edge} {
  return [expr {$edge eq "rise" ? "fall" : "rise"}]
}

# GROUPS
set spare_groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  if {[dict exists $spare_groups $group]} {
    lassign [dict get $spare_groups $group] x1 y1 x2 y2
    dict set spare_groups $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  } else {
    dict set spare_groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![dict size $spare_groups]} { error "spare loads: no spare groups" }

# CLOCK TREE
# Down the clk tree through pads, buffers, inverters, clock gates and muxes, with the edge that each net
# carries. A leaf drives flop clock pins.
set pending [list [list [[$block findBTerm clk] getNet] rise]]
set tree {}
set leaves {}
set clocked {}
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net edge
  if {[dict exists $tree [$net getName]]} continue
  dict set tree [$net getName] $edge
  foreach iterm [$net getITerms] {
    if {![spare_is_load $iterm]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set output {}
    set next_edge $edge
    if {[string match sg13g2_IOPad* $master]} {
      set output p2c
    } elseif {[string match sg13g2_buf_* $master] && $pin eq "A"} {
      set output X
    } elseif {[string match sg13g2_inv_* $master] && $pin eq "A"} {
      set output Y
      set next_edge [spare_other $edge]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master] && $pin eq "CLK"} {
      set output GCLK
    } elseif {[string match sg13g2_mux2_* $master] && $pin in {A0 A1}} {
      set output X
    } elseif {[string match sg13g2_sdf* $master] && $pin eq "CLK" && ![string match spare_* [$inst getName]]} {
      dict set leaves [$net getName] $edge
      lappend clocked $inst
    }
    if {$output ne {} && [[$inst findITerm $output] getNet] ne "NULL"} {
      lappend pending [list [[$inst findITerm $output] getNet] $next_edge]
    }
  }
}
if {![dict size $leaves]} { error "spare loads: no leaf found on the clk tree" }

# RESET NETS
# The nets on the reset pins of the clocked flops
set resets {}
foreach inst $clocked {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL" || [spare_driver_of $net] eq {}} continue
  dict set resets [$net getName] 1
}

# FREE NETS
# Leaves and reset nets with room for one more load, by the centre of their driver
set free_nets {}
foreach {nets kind_of} [list $leaves edge $resets reset] {
  dict for {name edge} $nets {
    set net [$block findNet $name]
    set driver [spare_driver_of $net]
    if {$driver eq {} || [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[spare_is_load $iterm]} { incr loads }
    }
    if {$loads > $free_loads} continue
    lappend free_nets [list $name [expr {$kind_of eq "edge" ? $edge : "reset"}] [spare_centre [$driver getInst]]]
  }
}
set kinds [lsort -unique [dict values $leaves]]
lappend kinds reset

# TIES
# A low tie of the group with room under the fanout limit, or a new one. A tie net is dont_touch, which
# refuses a new pin, so the hold is lifted for the connection and set again.
proc spare_tie_net {block group place} {
  set index 0
  while {[set tie [$block findInst ${group}_input_low_$index]] ne "NULL"} {
    set net [[$tie findITerm L_LO] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] - 1 < $::spare_tie_fanout} { return $net }
    incr index
  }
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] ${group}_input_low_$index]
  $tie setLocation {*}$place
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${group}_input_low_${index}_net]
  [$tie findITerm L_LO] connect $net
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
  return $net
}

# DRIVERS WHERE A GROUP HAS NO FREE LOAD
set added {}
dict for {group box} $spare_groups {
  lassign $box x1 y1 x2 y2
  set gx [expr {($x1 + $x2) / 2}]
  set gy [expr {($y1 + $y2) / 2}]
  foreach kind $kinds {
    set free {}
    foreach entry $free_nets {
      lassign $entry name net_kind centre
      if {$net_kind ne $kind} continue
      lassign $centre x y
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$free eq {} || $distance < [lindex $free 1]} { set free [list $name $distance] }
    }
    if {$free ne {} && [lindex $free 1] <= $spare_reach} continue

    lassign [dict get $spare_drivers $kind] role master
    set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_$role]
    $inst setLocation $x2 $y1
    $inst setPlacementStatus PLACED
    set tie_net [spare_tie_net $block $group [list $x2 $y1]]
    $tie_net setDoNotTouch 0
    [$inst findITerm A] connect $tie_net
    $tie_net setDoNotTouch 1
    $inst setDoNotTouch 1
    dict incr added $kind
    set nearest [expr {$free eq {} ? "none" : "[format %.1f [expr {double([lindex $free 1]) / $dbu}]] um"}]
    puts "spare loads: ${group}_$role ($master), nearest free $kind net $nearest"
  }
}
global_connect
puts "spare loads: [dict size $spare_groups] groups, [llength $free_nets] free nets, drivers added\
  [join [lmap kind $kinds {format "%s %d" $kind [expr {[dict exists $added $kind] ? [dict get $added $kind] : 0}]}] {, }]"
