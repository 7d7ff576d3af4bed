# Bus plan table of the long buses: wire length (all bits, and the longest net), stations, repeaters,
# layers and worst stage slack at the slow corner. Lengths and layers come from the routed wires, or, on a
# placed DEF, from the half perimeter of each net's pins.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
}

proc fail {text} {
  puts "bus_plan: FAIL $text"
  flush stdout
  exit 1
}

# VIEWS
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }
read_lef $platform/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
if {![file exists $::env(SCRIPTS_DEF)]} { fail "missing DEF $::env(SCRIPTS_DEF)" }
read_def $::env(SCRIPTS_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# CONSTRAINTS AND PARASITICS
# A routed layout has its clock tree, so its clocks are propagated.
set ::clock_tree_built $routed
read_sdc $::env(SCRIPTS_SDC)
source $platform/setRC.tcl
if {[info exists ::env(SCRIPTS_SPEF)] && $::env(SCRIPTS_SPEF) ne ""} {
  read_spef $::env(SCRIPTS_SPEF)
  set parasitics "SPEF $::env(SCRIPTS_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# BUSES
# Name and the station instances in the order that the data passes them.
set lanes {0 {m0_even m0_odd m1_even m1_odd} 1 {m2_even m2_odd m3_even m3_odd}}
set buses {}
foreach {lane streams} $lanes {
  foreach stream $streams {
    lappend buses "tap_read_$stream" [list u_core.u_lane_cluster_$lane.g_lane_$lane.u_read_station_$stream]
  }
}
foreach {lane streams} $lanes {
  foreach stream $streams {
    lappend buses "tap_write_$stream" [list u_core.u_lane_cluster_$lane.g_lane_$lane.u_write_station_$stream]
  }
}
foreach side {west east} {
  lappend buses history_$side [list u_core.u_hop_sequencer.u_history_read_station u_core.u_history_station_${side}_0 \
    u_core.u_history_station_${side}_1]
}
foreach side {west east} {
  lappend buses band_parameters_$side [list u_core.u_param_station_${side}_0 u_core.u_param_station_${side}_1]
}
foreach side {west east} {
  lappend buses error_return_$side [list u_core.u_error_station_${side}_1 u_core.u_error_station_${side}_0]
}

# NETS AND REPEATERS
proc is_repeater {inst} {
  return [string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return {}
}

# Nets from a station pin outward through buffers and inverters, backward from D, forward from Q.
proc walk {net direction nets_name repeaters_name} {
  upvar $nets_name nets $repeaters_name repeaters
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    if {$direction eq "back"} {
      set driver [driver_of $net]
      if {$driver ne {} && [is_repeater [$driver getInst]]} {
        dict set repeaters [[$driver getInst] getName] 1
        lappend queue [[[$driver getInst] findITerm A] getNet]
      }
    } else {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
          dict set repeaters [[$iterm getInst] getName] 1
          set output [[$iterm getInst] findITerm [expr {[string match *inv* [[[$iterm getInst] getMaster] getName]] ? "Y" : "X"}]]
          if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
  }
}

# Routed length and layers of a net, or the half perimeter of its pins.
proc net_length {net routed} {
  set layers {}
  if {$routed} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return [list -1 {}] }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set previous {}
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set previous {}
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint]
        dict set layers [[$decoder getLayer] getName] 1
        if {$previous ne {}} {
          set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0])
                            + abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous $point
      }
    }
    return [list $length [dict keys $layers]]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} { return [list 0 {}] }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}] {}]
}

# Worst setup slack of the paths into a station's D pins or out of its flops, the scan hop aside. The path
# objects are read before any report, which frees them.
proc worst_slack {pins side} {
  if {$side eq "into"} {
    set paths [find_timing_paths -path_delay max -to $pins -group_path_count 50 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay max -from $pins -group_path_count 50 -endpoint_path_count 1]
  }
  set worst {}
  set where {}
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[string match */SCD $endpoint] || [string match */SCE $endpoint]} continue
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
      set where $endpoint
    }
  }
  return [list $worst $where]
}

# TABLE
set rows {}
set faults {}
foreach {name stations} $buses {
  set nets {}
  set repeaters {}
  set worst {}
  set worst_at {}
  set width 0
  foreach station $stations {
    set flops {}
    foreach inst [$block getInsts] {
      if {[string match "$station.*" [$inst getName]] && [$inst findITerm Q] ne "NULL"} { lappend flops $inst }
    }
    if {[llength $flops] == 0} {
      lappend faults "$name: no flops of $station"
      continue
    }
    if {$width == 0} { set width [llength $flops] }
    foreach flop $flops {
      walk [[$flop findITerm D] getNet] back nets repeaters
      if {[[$flop findITerm Q] getNet] ne "NULL"} { walk [[$flop findITerm Q] getNet] forward nets repeaters }
    }
    set pattern [string map {[ \\[ ] \\]} $station]
    foreach {side pins} [list into [get_pins $pattern.*/D] out [get_cells $pattern.*]] {
      lassign [worst_slack $pins $side] slack at
      if {$slack eq {}} {
        lappend faults "$name: no timed path $side $station"
      } elseif {$worst eq {} || $slack < $worst} {
        set worst $slack
        set worst_at $at
      }
    }
  }
  set length 0
  set longest 0
  set layers {}
  set unrouted 0
  dict for {net_name net} $nets {
    lassign [net_length $net $routed] net_length net_layers
    if {$net_length < 0} {
      incr unrouted
      continue
    }
    set length [expr {$length + $net_length}]
    if {$net_length > $longest} { set longest $net_length }
    foreach layer $net_layers { dict set layers $layer 1 }
  }
  if {$unrouted > 0} { lappend faults "$name: $unrouted nets without wires" }
  if {$worst ne {} && $worst < 0} { lappend faults "$name: stage slack [format %.3f $worst] ns at $worst_at" }
  set layer_text [expr {$routed ? [string map {TopMetal TM Metal M} [join [lsort [dict keys $layers]] ,]] : "not routed"}]
  lappend rows [list $name $width [llength $stations] [dict size $repeaters] [format %.0f [expr {double($length) / $dbu}]] \
    [format %.0f [expr {double($longest) / $dbu}]] $layer_text [expr {$worst eq {} ? "none" : [format %.3f $worst]}] $worst_at]
}

set report [open $::env(SCRIPTS_REPORT) w]
foreach out [list stdout $report] {
  puts $out "bus_plan: $::env(SCRIPTS_DEF), [expr {$routed ? "routed lengths" : "estimated lengths (pin half perimeter)"}], parasitics $parasitics"
  puts $out [format "%-22s %5s %8s %9s %10s %11s %-20s %9s  %s" bus bits stations repeaters wire_um longest_um \
    layers slack_ns "worst stage end"]
  foreach row $rows {
    puts $out [format "%-22s %5s %8s %9s %10s %11s %-20s %9s  %s" {*}$row]
  }
}
close $report
foreach fault $faults { puts "bus_plan: $fault" }
if {[llength $faults] > 0} { fail "[llength $faults] faults in the bus plan" }
puts "bus_plan: PASS [llength $rows] buses, every stage slack non-negative"
