set ::eco_max_fanout 8
set ::eco_created {}

proc eco_track {inst} {
  dict set ::eco_created [$inst getName] 1
  return $inst
}

proc location_of {inst} {
  return [$inst getLocation]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# CELL KINDS
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_kept {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE"} { return 1 }
  return [expr {[string match sg13g2_*df* $name] || [string match sg13g2_dl\[hl\]* $name]
    || [string match sg13g2_*lgcp* $name] || [string match sg13g2_sighold* $name]}]
}

proc is_diode {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return {}
}

proc load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc load_count {net} {
  return [expr {[llength [load_iterms $net]] + [llength [$net getBTerms]]}]
}

# DEAD CELLS
proc sweep_dead {nets touched_name} {
  upvar $touched_name touched
  set block [ord::get_db_block]
  set removed {}
  set queue [lmap net $nets {$net getName}]
  while {[llength $queue] > 0} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set real_loads 0
    foreach iterm [load_iterms $net] {
      if {![is_diode [$iterm getInst]]} { incr real_loads }
    }
    if {$real_loads > 0 || [llength [$net getBTerms]] > 0} continue
    set driver [driver_iterm $net]
    if {$driver ne {} && [is_kept [$driver getInst]]} continue
    foreach iterm [load_iterms $net] {
      lappend removed [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
    if {$driver ne {}} {
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal] && ![[$iterm getNet] isSpecial]} {
          lappend queue [[$iterm getNet] getName]
          dict set touched [[$iterm getNet] getName] 1
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
  return $removed
}

# FIRST PLACES
# Mean of the fixed pins around each new cell and of its new neighbours, relaxed until it settles. Roots of
# large trees (clock gates, pads, nets of more than the fanout limit) pull nothing.
proc anchor_of {inst net} {
  if {[dict exists $::eco_created [$inst getName]]} { return {} }
  set master [[$inst getMaster] getName]
  if {[string match *lgcp* $master] || [string match sg13g2_IOPad* $master]} { return {} }
  if {$net ne "NULL" && [load_count $net] > $::eco_max_fanout} { return {} }
  return [list [location_of $inst]]
}

proc initial_places {created leaf_pins} {
  set anchors {}
  set neighbours {}
  foreach inst $created {
    set name [$inst getName]
    dict set anchors $name {}
    dict set neighbours $name {}
  }
  foreach inst $created {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $::eco_created [$other_inst getName]]} {
          dict lappend neighbours $name [$other_inst getName]
        } else {
          foreach point [anchor_of $other_inst $net] { dict lappend anchors $name $point }
        }
      }
    }
  }
  set block [ord::get_db_block]
  foreach entry $leaf_pins {
    lassign $entry iterm driver_name driver_pin
    set driver [$block findInst $driver_name]
    set name [[$iterm getInst] getName]
    if {$driver eq "NULL"} continue
    if {[dict exists $::eco_created $driver_name]} {
      dict lappend neighbours $name $driver_name
      dict lappend neighbours $driver_name $name
      continue
    }
    foreach point [anchor_of $driver [[$driver findITerm $driver_pin] getNet]] { dict lappend anchors $name $point }
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  dict for {name points} $anchors {
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
      incr count
    }
  }
  if {$count == 0} { error "eco: the patch touches no placed cell" }
  set places {}
  foreach inst $created { dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
  for {set round 0} {$round < 200} {incr round} {
    foreach inst $created {
      set name [$inst getName]
      set x 0.0
      set y 0.0
      set n 0
      foreach point [dict get $anchors $name] {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
        incr n
      }
      foreach other [dict get $neighbours $name] {
        lassign [dict get $places $other] ox oy
        set x [expr {$x + $ox}]
        set y [expr {$y + $oy}]
        incr n
      }
      if {$n > 0} { dict set places $name [list [expr {$x / $n}] [expr {$y / $n}]] }
    }
  }
  return $places
}

# LEGALIZATION
# Every cell of the start is locked, so only new cells move; statuses and places are checked afterwards.
proc record_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::eco_created [$inst getName]]} continue
    dict set places [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient] \
      [[$inst getMaster] getName]]
  }
  return $places
}

proc legalize_new {places} {
  set block [ord::get_db_block]
  foreach name [dict keys $places] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isFixed]} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach name [dict keys $places] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus [lindex [dict get $places $name] 0] }
  }
}

# Setup repair makes room for larger cells by shifting their neighbours. Cells of the start go back to their
# places before the new ones are legalized.
proc restore_places {places} {
  set block [ord::get_db_block]
  set restored 0
  dict for {name record} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $record status x y orient
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr restored
    }
  }
  return $restored
}

proc check_existing_places {places} {
  set block [ord::get_db_block]
  set moved 0
  dict for {name record} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $record status x y orient master
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status
        || [[$inst getMaster] getName] ne $master} {
      incr moved
      puts "eco: $name changed from $x $y $orient $status $master to $nx $ny [$inst getOrient]\
        [$inst getPlacementStatus] [[$inst getMaster] getName]"
    }
  }
  return $moved
}

# BUFFER TREES
# Trees of buffers and inverters (the clock trees are built of inverters). Each net carries its parity, the
# number of inverters from the root, and a new load only joins a net of its reference's parity.
proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [expr {[is_buffer $inst] || [is_inverter $inst]}]
}

proc repeater_input {inst} {
  return [[$inst findITerm A] getNet]
}

proc repeater_output {inst} {
  return [[$inst findITerm [expr {[is_inverter $inst] ? "Y" : "X"}]] getNet]
}

# The root of a net's tree, and the net's parity below it.
proc tree_root {net} {
  set parity 0
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq {} || ![is_repeater [$driver getInst]]} { return [list $net $parity] }
    if {[is_inverter [$driver getInst]]} { set parity [expr {1 - $parity}] }
    set net [repeater_input [$driver getInst]]
  }
}

proc tree_nets {root} {
  set nets [list [list $root 0]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] net parity
    foreach iterm [load_iterms $net] {
      set inst [$iterm getInst]
      if {[is_repeater $inst] && [[$iterm getMTerm] getName] eq "A"} {
        set out [repeater_output $inst]
        if {$out ne "NULL"} { lappend nets [list $out [expr {[is_inverter $inst] ? 1 - $parity : $parity}]] }
      }
    }
  }
  return $nets
}

proc net_distance {net inst} {
  set place [location_of $inst]
  set best {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set d [distance $place [location_of [$iterm getInst]]]
    if {$best eq {} || $d < $best} { set best $d }
  }
  return $best
}

proc drives_pin {net pin} {
  foreach iterm [load_iterms $net] {
    if {[[$iterm getMTerm] getName] eq $pin} { return 1 }
  }
  return 0
}

# Nearest net of the tree, of the given parity, with room for one more load; with sink_pin, only nets that
# drive such pins.
proc nearest_with_room {nets parity inst sink_pin} {
  set best {}
  set best_distance {}
  foreach entry $nets {
    lassign $entry net net_parity
    if {$net_parity != $parity} continue
    if {[load_count $net] >= $::eco_max_fanout} continue
    if {$sink_pin ne {} && ![drives_pin $net $sink_pin]} continue
    set d [net_distance $net $inst]
    if {$d eq {}} continue
    if {$best eq {} || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

proc nearest_tree_net {root inst sink_pin {parity 0}} {
  lassign [nearest_with_room [tree_nets $root] $parity $inst $sink_pin] net
  if {$net eq {}} {
    puts "eco: every net of the tree of [$root getName] is full; joined at the root for the fanout repair"
    return $root
  }
  return $net
}

# A copy of a leaf repeater of the tree, on that leaf's parent net, next to the new register.
set ::eco_tree_copies {}
proc copy_leaf_buffer {nets parity inst sink_pin} {
  set block [ord::get_db_block]
  set choices {}
  foreach entry $nets {
    lassign $entry net net_parity
    if {$net_parity != $parity || ![drives_pin $net $sink_pin]} continue
    set driver [driver_iterm $net]
    if {$driver eq {} || ![is_repeater [$driver getInst]]} continue
    set parent [repeater_input [$driver getInst]]
    if {[load_count $parent] >= $::eco_max_fanout} continue
    lappend choices [list [net_distance $net $inst] [$driver getInst] $parent]
  }
  if {[llength $choices] == 0} { error "eco: no leaf repeater with room on its parent net for [$inst getName]" }
  lassign [lindex [lsort -integer -index 0 $choices] 0] d buffer parent
  set index [llength $::eco_tree_copies]
  set copy [eco_track [odb::dbInst_create $block [$buffer getMaster] "eco_tree_buffer_$index"]]
  set out [odb::dbNet_create $block "eco_tree_net_$index"]
  [$copy findITerm A] connect $parent
  [$copy findITerm [expr {[is_inverter $copy] ? "Y" : "X"}]] connect $out
  lassign [location_of $inst] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  lappend ::eco_tree_copies [list [$copy getName] [$buffer getName] [$parent getName]]
  dict set ::touched [$parent getName] 1
  return $out
}

# The tree of the registers that share the pin's net in the patched synthesis. Beyond the reach, a copy of a
# leaf repeater is nearer than any leaf with room.
set ::eco_sibling_reach 60
proc sibling_net {iterm pin siblings} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set members {}
  foreach name $siblings {
    set sibling [$block findInst $name]
    if {$sibling eq "NULL"} { error "eco: no sibling register $name" }
    lappend members [list [net_distance [[$sibling findITerm $pin] getNet] $inst] $sibling]
  }
  set nearest [lindex [lsort -integer -index 0 $members] 0 1]
  lassign [tree_root [[$nearest findITerm $pin] getNet]] root parity
  set nets [tree_nets $root]
  lassign [nearest_with_room $nets $parity $inst $pin] net d
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$net ne {} && $d <= $::eco_sibling_reach * $dbu} { return $net }
  return [copy_leaf_buffer $nets $parity $inst $pin]
}

# SCAN CHAINS
# The chain file of the flow's stitch: flop lines "chain C POSITION NAME ROOT EDGE", lockup lines and lengths.
proc read_chains {path} {
  set entries {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\d+) (\S+) (\S+) (rise|fall)$} $line -> chain position name root edge]} {
      lappend entries [list flop $chain $name $root $edge]
    } elseif {[regexp {^chain (\d+) lockup (\S+) from (\S+) to (\S+)$} $line -> chain name from to]} {
      lappend entries [list lockup $chain $name $from $to]
    } elseif {[regexp {^chain (\d+) length (\d+)$} $line -> chain length]} {
      lappend entries [list length $chain $length]
    } else {
      error "eco: chain line not parsed: $line"
    }
  }
  close $file
  return $entries
}

proc write_chains {entries path} {
  set file [open $path w]
  set positions {}
  foreach entry $entries {
    lassign $entry kind chain
    switch $kind {
      flop {
        if {![dict exists $positions $chain]} { dict set positions $chain 0 }
        puts $file "chain $chain [dict get $positions $chain] [lindex $entry 2] [lindex $entry 3] [lindex $entry 4]"
        dict incr positions $chain
      }
      lockup { puts $file "chain $chain lockup [lindex $entry 2] from [lindex $entry 3] to [lindex $entry 4]" }
      length { puts $file "chain $chain length [dict get $positions $chain]" }
    }
  }
  close $file
}

# Up the clock net through buffers, inverters and clock gates to the clock mux or pad that starts the tree.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set edge rise
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq {}} { return [list [$net getName] $edge] }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      set net [[$source findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      return [list [$source getName] $edge]
    }
  }
}

# The new register follows its nearest chain neighbour on the same clock tree and edge, so the chain keeps its
# clock domains, lockup latches and order. A synchronizer's first stage keeps its second stage next.
set ::eco_scan_links {}
proc stitch_new_register {inst entries} {
  set block [ord::get_db_block]
  lassign [clock_root $inst] root edge
  set place [location_of $inst]
  set best {}
  set best_distance {}
  for {set index 0} {$index < [llength $entries]} {incr index} {
    lassign [lindex $entries $index] kind chain name flop_root flop_edge
    if {$kind ne "flop" || $flop_root ne $root || $flop_edge ne $edge} continue
    if {[string match *first_stage* $name]} continue
    set flop [$block findInst $name]
    if {$flop eq "NULL"} { error "eco: chain register $name is not in the layout" }
    set d [distance $place [location_of $flop]]
    if {$best eq {} || $d < $best_distance} {
      set best $index
      set best_distance $d
    }
  }
  if {$best eq {}} { error "eco: no chain register on $root ($edge) for [$inst getName]" }
  lassign [lindex $entries $best] kind chain name
  set neighbour [$block findInst $name]
  lassign [lindex $entries [expr {$best + 1}]] next_kind next_chain next_name
  switch $next_kind {
    flop { set successor [[$block findInst $next_name] findITerm SCD] }
    lockup { set successor [[$block findInst $next_name] findITerm D] }
    length { set successor [[$block findInst "scan_out_gate_$chain"] findITerm A] }
  }
  set link [$successor getNet]
  $successor disconnect
  [$inst findITerm SCD] connect $link
  set q [[$inst findITerm Q] getNet]
  $successor connect $q
  lassign [tree_root [[$neighbour findITerm SCE] getNet]] root parity
  set enable [nearest_tree_net $root $inst SCE $parity]
  [$inst findITerm SCE] connect $enable
  foreach net [list $link $q $enable] { dict set ::touched [$net getName] 1 }
  lappend ::eco_scan_links [list [$inst getName] $chain $name [[$successor getInst] getName]]
  return [linsert $entries [expr {$best + 1}] [list flop $chain [$inst getName] $root $edge]]
}

# FANOUT
# New loads on a net over the limit move behind buffers of up to the limit each, placed at their mean.
set ::eco_fanout_buffers {}
proc fanout_repair {} {
  set block [ord::get_db_block]
  set over 0
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [load_count $net] <= $::eco_max_fanout} continue
    set loads {}
    foreach iterm [load_iterms $net] {
      if {[dict exists $::eco_created [[$iterm getInst] getName]]} {
        lappend loads [list [lindex [location_of [$iterm getInst]] 0] $iterm]
      }
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $::eco_max_fanout - 1) / $::eco_max_fanout}]
    # A net whose own loads leave no room for the buffers gets copies of its driver instead, each on the
    # driver's input nets, where the driver is plain logic.
    set driver [driver_iterm $net]
    set existing [expr {[load_count $net] - [llength $loads]}]
    set clone [expr {$existing + $groups > $::eco_max_fanout && $driver ne "" && ![is_kept [$driver getInst]]}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $::eco_max_fanout}] [expr {($group + 1) * $::eco_max_fanout - 1}]]
      set index [llength $::eco_fanout_buffers]
      set out [odb::dbNet_create $block "eco_fanout_net_$index"]
      if {$clone} {
        set original [$driver getInst]
        set buffer [eco_track [odb::dbInst_create $block [$original getMaster] "eco_fanout_copy_$index"]]
        foreach pin [$original getITerms] {
          if {[$pin getNet] eq "NULL" || [$pin isOutputSignal] || [[$pin getNet] getSigType] in {POWER GROUND}} continue
          [$buffer findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
          dict set ::touched [[$pin getNet] getName] 1
        }
        set output [$buffer findITerm [[$driver getMTerm] getName]]
      } else {
        set buffer [eco_track [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "eco_fanout_buffer_$index"]]
        [$buffer findITerm A] connect $net
        set output [$buffer findITerm X]
      }
      set x 0
      set y 0
      foreach member $members {
        set iterm [lindex $member 1]
        lassign [location_of [$iterm getInst]] ix iy
        incr x $ix
        incr y $iy
        $iterm disconnect
        $iterm connect $out
      }
      $output connect $out
      $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      dict set ::touched [$out getName] 1
      lappend ::eco_fanout_buffers [list [$buffer getName] $name [llength $members]]
    }
    if {[load_count $net] > $::eco_max_fanout} {
      puts "eco: $name keeps [load_count $net] loads after the fanout repair"
      incr over
    }
  }
  return $over
}

# FILLERS
# Fillers of the start come back unless a new cell covers them; filler_placement then fills what is left.
proc restore_fillers {fillers fill_cells removed_path prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set taken {}
  foreach name [dict keys $::eco_created] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set file [open $removed_path w]
  set removed 0
  foreach entry $fillers {
    lassign $entry name master_name x y orient status
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set clash 0
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
          set clash 1
          break
        }
      }
    }
    if {$clash} {
      puts $file "$name $master_name $x $y"
      incr removed
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  close $file
  filler_placement -prefix $prefix $fill_cells
  return $removed
}

# HOLD
# Delay cells in front of each touched endpoint under the margin, one at a time and timed again, while its
# setup slack stays above the floor.
set ::eco_hold_cells {}
proc repair_touched_hold {ends margin setup_floor} {
  set block [ord::get_db_block]
  set ladder {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  foreach name [lsort [dict keys $ends]] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    for {set attempt 0} {$attempt < 6} {incr attempt} {
      set hold [get_property $pin slack_min]
      if {$hold eq "INF" || $hold >= $margin} break
      set setup [get_property $pin slack_max]
      set step [expr {$margin - $hold > 0.2 ? 2 : ($margin - $hold > 0.08 ? 1 : 0)}]
      set cell [lindex $ladder $step]
      set inst [$block findInst [lindex [split $name /] 0]]
      lassign [$inst getLocation] x y
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set index [llength $::eco_hold_cells]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold_$index \
        -net_name eco_hold_net_$index -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
      lappend ::eco_hold_cells [list $name $cell $hold $setup]
      if {[get_property $pin slack_max] < $setup_floor} {
        puts "eco: $name setup fell to [get_property $pin slack_max] after hold cell $cell"
        break
      }
    }
  }
}
