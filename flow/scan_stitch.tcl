set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set column_width [expr {round(150 * $dbu)}]

proc pad_of {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
  }
  error "no pad on port $port"
}

proc pin_net {block inst pin name} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block $name]
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return {}
}

# CLOCK ROOT AND EDGE
# Up the clock net through buffers, inverters and clock gates to the clock mux or pad that starts the tree.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set edge rise
  while {1} {
    set driver [driver_of $net]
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

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lassign [clock_root $inst] root edge
  lappend flops [list $inst $x $y $root $edge]
}
set total [llength $flops]
if {$total < 2} { error "scan: only $total scan flops" }
# West half chain 0, east half chain 1
set flops [lsort -integer -index 1 $flops]
set half [expr {($total + 1) / 2}]
set chain_flops [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

# GEOMETRIC ORDER
# Columns from the pad outwards along the lower half, then back along the upper half, each column
# walked in alternate directions.
proc geometric_order {flops pad_x outward column_width} {
  set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {$outward * ($x - $pad_x) / $column_width}]
    if {$y < $middle} {
      set band 0
      set rank $column
    } else {
      set band 1
      set rank [expr {-$column}]
    }
    set along [expr {($column % 2 == 0) == ($band == 0) ? $y : -$y}]
    lappend keyed [list $band $rank $along $flop]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 3}]
}

# BLOCKS BY CLOCK TREE
# The chain's largest tree keeps the geometric order, and its falling-edge flops lead the chain. Any other
# tree's flops are inserted as one block, rising edge first, where the chain first reaches one of them.
proc block_order {ordered} {
  set count {}
  foreach flop $ordered { dict incr count [lindex $flop 3] }
  set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
  set lead {}
  set body {}
  set done {}
  foreach flop $ordered {
    set root [lindex $flop 3]
    if {$root eq $main} {
      if {[lindex $flop 4] eq "fall"} { lappend lead $flop } else { lappend body $flop }
    } elseif {![dict exists $done $root]} {
      dict set done $root 1
      set rising {}
      set falling {}
      foreach other $ordered {
        if {[lindex $other 3] ne $root} continue
        if {[lindex $other 4] eq "fall"} { lappend falling $other } else { lappend rising $other }
      }
      lappend body {*}$rising {*}$falling
    }
  }
  return [concat $lead $body]
}

# SYNCHRONIZER PAIRS
# A synchronizer's first stage may feed its own second stage alone, so that stage follows it in the chain,
# and no lockup latch or scan output ever hangs on a first stage.
proc pair_synchronizers {chain} {
  set partner {}
  set second {}
  foreach flop $chain {
    set inst [lindex $flop 0]
    if {![string match *first_stage* [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    foreach other $chain {
      set next [lindex $other 0]
      if {$next ne $inst && [[$next findITerm D] getNet] eq $net} {
        dict set partner [$inst getName] $other
        dict set second [$next getName] 1
        break
      }
    }
  }
  set paired {}
  foreach flop $chain {
    set name [[lindex $flop 0] getName]
    if {[dict exists $second $name]} continue
    lappend paired $flop
    if {[dict exists $partner $name]} { lappend paired [dict get $partner $name] }
  }
  return $paired
}

# CHAIN END
# A synchronizer's first stage at the end of a chain moves one place forward.
proc clear_end {chain} {
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [string match *first_stage* [[lindex $chain $last 0] getName]]} {
    set chain [lreplace $chain [expr {$last - 1}] $last [lindex $chain $last] [lindex $chain [expr {$last - 1}]]]
    incr last -1
  }
  return $chain
}

set test_mode [pin_net $block [pad_of $block test_mode] p2c test_mode_core]
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set lockups 0
foreach index {0 1} {
  set in_pad [pad_of $block "scan_in\[$index\]"]
  set out_pad [pad_of $block "scan_out\[$index\]"]
  lassign [$in_pad getLocation] pad_x
  set outward [expr {$index == 0 ? -1 : 1}]
  set chain [clear_end [pair_synchronizers [block_order [geometric_order [lindex $chain_flops $index] $pad_x $outward $column_width]]]]

  # STITCH
  set previous {}
  set source [pin_net $block $in_pad p2c "scan_in_${index}_core"]
  set position 0
  foreach flop $chain {
    lassign $flop inst x y root edge
    if {$previous ne {} && [lindex $previous 3] ne $root && [lindex $previous 4] eq "rise"} {
      # Lockup latch on the launching tree, open while its clock is low.
      set from [lindex $previous 0]
      set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_${index}_$position"]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_${index}_${position}_tie"]
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [odb::dbNet_create $block "scan_lockup_${index}_${position}_reset_n"]
      [$tie findITerm L_HI] connect [[$latch findITerm RESET_B] getNet]
      set source [odb::dbNet_create $block "scan_lockup_${index}_${position}_q"]
      [$latch findITerm Q] connect $source
      lassign [$from getLocation] lx ly
      foreach cell [list $latch $tie] {
        $cell setLocation $lx $ly
        $cell setPlacementStatus PLACED
      }
      incr lockups
      puts $report "chain $index lockup [$latch getName] from [lindex $previous 3] to $root"
    }
    [$inst findITerm SCD] connect $source
    puts $report "chain $index $position [$inst getName] $root $edge"
    set source [pin_net $block $inst Q "[$inst getName]_scan_q"]
    set previous $flop
    incr position
  }

  # SCAN OUT
  # Held low outside test mode by a gate in place of the core's constant
  set out_iterm [$out_pad findITerm c2p]
  set old_net [$out_iterm getNet]
  $out_iterm disconnect
  if {$old_net ne "NULL"} {
    set tie [driver_of $old_net]
    if {$tie ne {} && [llength [$old_net getITerms]] == 1} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $old_net
    }
  }
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] "scan_out_gate_$index"]
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $test_mode
  set out_net [odb::dbNet_create $block "scan_out_${index}_core"]
  [$gate findITerm X] connect $out_net
  $out_iterm connect $out_net
  lassign [[lindex $chain end 0] getLocation] lx ly
  $gate setLocation $lx $ly
  $gate setPlacementStatus PLACED
  puts "scan: chain $index has [llength $chain] flops"
  puts $report "chain $index length [llength $chain]"
}
close $report
global_connect
puts "scan: $total flops in two chains, $lockups lockup latches"
