set block [ord::get_db_block]
set margin $::env(MACRO_CLOCK_HOLD_MARGIN)

# EARLY MACRO CLOCKS
# The kit's SRAMs take their inputs about 1 ns after the clock pin at the slow corner, so a tree that balances
# a macro clock pin with its stations leaves every station-to-macro path that much short on hold. Each macro
# clock pin therefore leaves its leaf and takes a branch of its own from a higher net of its tree, the deepest
# that meets the margin. The branch stays below the macro's clock gate unless the macro is listed in
# MACRO_CLOCK_ABOVE_GATE. Above the gate it starts with a copy of that gate, on the same enable and test
# enable, so the macro is still gated with the stations that drive it. The stations stay on their leaves,
# and the station-to-macro hop pays the offset.

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return {}
}

# Nets from the pin's leaf up to the clock pad, each with the parity of the inverters between it and the pin
# and the clock gate between it and the pin, if any.
proc clock_path {iterm} {
  set path {}
  set inverted 0
  set gate {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    lappend path [list $net $inverted $driver $gate]
    if {$driver eq {}} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {$master eq "sg13g2_slgcp_1" && $gate eq {}} {
      set gate [$driver getInst]
      set net [[$gate findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $path
}

proc worst_hold {pins} {
  set worst INF
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} { set worst $slack }
  }
  return $worst
}

proc worst_setup {pins} {
  set worst INF
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} { set worst $slack }
  }
  return $worst
}

proc arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc place_at {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {int(min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {int(min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc add_buffer {name master input output} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return $buffer
}

# The first buffer stands beside the split net's driver, so the tree net gets only a short stub and its slew
# holds. A branch from above the macro's gate starts with the gate's copy beside that driver. A branch longer
# than 400 um gets a second, stronger buffer 70% of the way, which keeps the slew at the pin near a leaf's.
# Each split is tried with small cells first, since the branches of the ungated macros switch every cycle.
proc build_branch {name pin split gate cells} {
  lassign $cells root_cell repeater_cell
  set block [ord::get_db_block]
  lassign [[driver_of $split] getAvgXY] found x0 y0
  lassign [$pin getAvgXY] found x1 y1
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $pin disconnect
  set insts {}
  set nets [list $net]
  if {abs($x1 - $x0) + abs($y1 - $y0) > 400 * [$block getDbUnitsPerMicron]} {
    set repeated [odb::dbNet_create $block ${name}_repeated]
    $repeated setSigType CLOCK
    lappend nets $repeated
    set repeater [add_buffer ${name}_repeater $repeater_cell $net $repeated]
    place_at $repeater [expr {$x0 + 0.7 * ($x1 - $x0)}] [expr {$y0 + 0.7 * ($y1 - $y0)}]
    lappend insts $repeater
    $pin connect $repeated
  } else {
    $pin connect $net
  }
  set input $split
  if {$gate ne {}} {
    set input [odb::dbNet_create $block ${name}_gated]
    $input setSigType CLOCK
    lappend nets $input
    set copy [odb::dbInst_create $block [$gate getMaster] ${name}_gate]
    foreach {terminal terminal_net} [list CLK $split GATE [[$gate findITerm GATE] getNet] \
        SCE [[$gate findITerm SCE] getNet] GCLK $input] {
      [$copy findITerm $terminal] connect $terminal_net
    }
    place_at $copy $x0 $y0
    lappend insts $copy
  }
  set root [add_buffer ${name}_root $root_cell $input $net]
  place_at $root $x0 $y0
  lappend insts $root
  return [list $insts $nets]
}

proc remove_branch {pin leaf branch} {
  lassign $branch insts nets
  $pin disconnect
  $pin connect $leaf
  foreach inst $insts { odb::dbInst_destroy $inst }
  foreach net $nets { odb::dbNet_destroy $net }
}

# A leaf that drove only the macro pin is left without loads. Its buffers go, up to the first net that still
# has other loads.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq {}} return
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_inv_* [[$inst getMaster] getName]]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Wire length of a branch from the split net's driver to the macro pin, in um: the Manhattan distance from
# each driver to the next cell of the branch, summed. A pin on its own leaf has no branch and reads 0.
proc branch_length {iterm split} {
  set block [ord::get_db_block]
  set length 0
  set load $iterm
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq {}} break
    lassign [$driver getAvgXY] found x0 y0
    lassign [$load getAvgXY] found x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    if {[$net getName] eq [$split getName]} break
    set inst [$driver getInst]
    set load [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
    set net [$load getNet]
  }
  return [format %.1f [expr {double($length) / [$block getDbUnitsPerMicron]}]]
}

set report [open $::env(BALLARAT_BUILD)/macro_clock.txt w]
puts $report "# macro clock pin, split net, branch length (um), pin arrival before and after (ns), offset,\
  hold slack before and after, setup slack after at the inputs and at the data outputs"
# Largest slew at a macro pin, at the slow corner on estimated wires, about that of the leaves
set max_slew 0.12
set branches {}
set kept {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set port [[$iterm getMTerm] getName]
    if {![regexp {^([AB]_)CLK$} $port -> side] || [$iterm getNet] eq "NULL"} continue
    set name [$inst getName]/$port

    # Inputs timed against this clock pin
    set pins {}
    foreach input [$inst getITerms] {
      set input_name [[$input getMTerm] getName]
      if {![$input isInputSignal] || ![string match ${side}* $input_name] || [string match *BIST* $input_name]
          || $input_name eq $port || [$input getNet] eq "NULL"} continue
      lappend pins [get_pins [$inst getName]/$input_name]
    }
    set outputs [get_pins -quiet [$inst getName]/${side}DOUT*]
    set hold_before [worst_hold $pins]
    set leaf [$iterm getNet]
    set before [arrival $iterm]
    if {$hold_before eq "INF" || $hold_before >= $margin} {
      puts $report "$name [$leaf getName] 0.0 $before $before 0.000 $hold_before $hold_before [worst_setup $pins]"
      continue
    }

    # A second clock pin of the same macro tries the first one's branch
    set branch_name macro_clock_[regsub -all {[^A-Za-z0-9]+} $name _]
    if {[dict exists $branches [$inst getName]]} {
      lassign [dict get $branches [$inst getName]] shared shared_split
      $iterm disconnect
      $iterm connect $shared
      estimate_parasitics -placement
      set hold_after [worst_hold $pins]
      if {$hold_after >= $margin} {
        remove_unloaded $leaf
        set after [arrival $iterm]
        puts $report [format "%s %s %s %.3f %.3f %.3f %.3f %.3f %s %s" $name [$shared getName] \
          [branch_length $iterm $shared_split] $before $after [expr {$before - $after}] $hold_before $hold_after \
          [worst_setup $pins] [worst_setup $outputs]]
        continue
      }
      $iterm disconnect
      $iterm connect $leaf
    }

    # Deepest split that meets the margin with a clock-pin slew of a leaf's; nets of the wrong parity and the
    # leaf itself are passed over. Failing that, the deepest split that meets the margin at any slew, because a
    # branch of over 2 mm reads about twice the slew limit on this estimate and 0.07 ns at global routing. Then
    # the best hold, because a split that misses the margin by 0.1 ns costs the hold repair about 55 delay cells.
    set chosen {}
    set reach {}
    set best {}
    set above_gate [expr {[lsearch -exact $::env(MACRO_CLOCK_ABOVE_GATE) [$inst getName]] >= 0}]
    foreach step [lrange [clock_path $iterm] 1 end] {
      lassign $step split inverted driver gate
      if {$inverted || $driver eq {} || ($gate ne {} && !$above_gate)} continue
      foreach cells {{sg13g2_buf_4 sg13g2_buf_8} {sg13g2_buf_8 sg13g2_buf_16}} {
        set branch [build_branch $branch_name $iterm $split $gate $cells]
        estimate_parasitics -placement
        set hold_after [worst_hold $pins]
        set slew [get_property [get_pins [$inst getName]/$port] slew_max]
        if {$hold_after >= $margin && $slew <= $max_slew} {
          set chosen [list $split $branch $hold_after]
          break
        }
        if {$hold_after >= $margin && $reach eq {}} { set reach [list $split $gate $hold_after $cells $slew] }
        if {$best eq {} || $hold_after > [lindex $best 2]} { set best [list $split $gate $hold_after $cells] }
        remove_branch $iterm $leaf $branch
      }
      if {$chosen ne {}} break
    }
    if {$chosen eq {} && $reach ne {}} {
      lassign $reach split gate hold_after cells slew
      set chosen [list $split [build_branch $branch_name $iterm $split $gate $cells] {}]
      estimate_parasitics -placement
      lset chosen 2 [worst_hold $pins]
      utl::warn FLW 913 "$name: no split meets the hold margin of $margin ns within the slew limit of $max_slew ns,\
        the deepest that meets the margin kept with a slew of [format %.3f $slew] ns"
    } elseif {$chosen eq {} && $best ne {}} {
      lassign $best split gate hold_after cells
      set chosen [list $split [build_branch $branch_name $iterm $split $gate $cells] {}]
      estimate_parasitics -placement
      lset chosen 2 [worst_hold $pins]
      utl::warn FLW 911 "$name: no split meets the hold margin of $margin ns, best [lindex $chosen 2] ns"
    }
    if {$chosen eq {}} {
      utl::warn FLW 912 "$name: no split on its clock path, left on its leaf"
      puts $report "$name [$leaf getName] 0.0 $before $before 0.000 $hold_before $hold_before [worst_setup $pins]"
      continue
    }
    lassign $chosen split branch hold_after
    remove_unloaded $leaf
    lassign $branch insts nets
    lappend kept {*}$insts {*}$nets
    dict set branches [$inst getName] [list [$iterm getNet] $split]
    set after [arrival $iterm]
    puts $report [format "%s %s %s %.3f %.3f %.3f %.3f %.3f %s %s" $name [$split getName] \
      [branch_length $iterm $split] $before $after [expr {$before - $after}] $hold_before $hold_after \
      [worst_setup $pins] [worst_setup $outputs]]
  }
}
close $report
foreach object $kept { set_dont_touch [$object getName] }
global_connect
