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

# No table is left from an earlier run
file delete -force $::env(SCRIPTS_REPORT) $::env(SCRIPTS_TABLE)

# VIEWS
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }
read_liberty flow/views/bondpad_70x70.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
set def $::env(SCRIPTS_DEF)
if {![file exists $def]} { fail "missing DEF $def" }
read_def $def
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ROUTED LAYOUT
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} { fail "$def has no routed wires: the bus plan is read from the routed layout with the sign-off's parasitics" }

# SIGN-OFF PARASITICS
# The sign-off extracts each corner from the routed layout, so its SPEF must be newer than the DEF and name its
# design. Every warning of read_spef is a net or pin that the file names and the layout lacks.
set spef [expr {[info exists ::env(SCRIPTS_SPEF)] ? $::env(SCRIPTS_SPEF) : ""}]
if {$spef eq ""} { fail "no SPEF given: the bus plan times the sign-off's slow-corner SPEF (BUS_PLAN_SPEF)" }
if {![file exists $spef]} {
  fail "missing SPEF $spef: run the sign-off on this layout first, or name its slow-corner SPEF with BUS_PLAN_SPEF"
}
if {[file mtime $spef] < [file mtime $def]} { fail "SPEF $spef is older than $def, so it was not extracted from it" }
set header [open $spef]
set design {}
for {set line 0} {$line < 40 && [gets $header text] >= 0} {incr line} {
  regexp {^\*DESIGN\s+"([^"]*)"} $text -> design
}
close $header
if {$design ne [$block getName]} { fail "SPEF $spef is for design '$design', the layout is [$block getName]" }

proc read_parasitics {spef} {
  sta::redirect_string_begin
  set status [catch {read_spef $spef} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} { fail "read_spef $spef: $message" }
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $text]
  if {[llength $warnings] > 0} {
    fail "$spef does not annotate the layout ([llength $warnings] warnings): [lindex $warnings 0]"
  }
}

# CONSTRAINTS
# The SPEF is read before the SDC, whose port budgets ask for clock arrivals, and again after it, so that no net
# keeps a model reduced before the SDC's loads were set. A routed layout has its clock tree.
set ::clock_tree_built 1
read_parasitics $spef
read_sdc $::env(SCRIPTS_SDC)
set_propagated_clock [all_clocks]
read_parasitics $spef

# UNANNOTATED DRIVERS
# Ports and pad pins may have no parasitics, since their nets end on the bond pads, and neither may an output
# that drives nothing, as those of the spare cells and the open half of each revision pair do.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isPad] || [$master isCover]} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  set loads 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    incr loads [llength [$net getBTerms]]
  }
  if {$loads > 0} { lappend unannotated $name }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] drivers of the core have no parasitics in $spef, the first [lindex $unannotated 0]"
}

# BUSES
# Name, station instances in the order that the data passes them, and the receiving end: the tap macro, or the
# registers of the unit that the last station feeds through its logic.
set lanes {0 {m0_even m0_odd m1_even m1_odd} 1 {m2_even m2_odd m3_even m3_odd}}
set buses {}
foreach {lane streams} $lanes {
  foreach stream $streams {
    lappend buses tap_read_$stream [list u_core.u_lane_cluster_$lane.g_lane_$lane.u_read_station_$stream] \
      [list u_core.u_lane_cluster_$lane.u_nlms_lane.*]
  }
}
foreach {lane streams} $lanes {
  foreach stream $streams {
    lappend buses tap_write_$stream [list u_core.u_lane_cluster_$lane.g_lane_$lane.u_write_station_$stream] \
      [list u_core.u_lane_cluster_$lane.g_lane_$lane.u_taps_$stream.*]
  }
}
foreach {side lane} {west 0 east 1} {
  lappend buses history_$side [list u_core.u_hop_sequencer.u_history_read_station u_core.u_history_station_${side}_0 \
    u_core.u_history_station_${side}_1] [list u_core.u_lane_cluster_$lane.*]
}
foreach {side lane} {west 0 east 1} {
  lappend buses band_parameters_$side [list u_core.u_param_station_${side}_0 u_core.u_param_station_${side}_1] \
    [list u_core.u_lane_cluster_$lane.*]
}
foreach side {west east} {
  lappend buses error_return_$side [list u_core.u_error_station_${side}_1 u_core.u_error_station_${side}_0] \
    [list u_core.u_hop_sequencer.*]
}

# STATION FLOPS
set station_flops {}
set all_station_flops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm Q] eq "NULL"} continue
  if {[regexp {^(.*_station[A-Za-z0-9_]*)\.} [$inst getName] -> station]} {
    dict lappend station_flops $station $inst
    dict set all_station_flops [$inst getName] 1
  }
}

# CONNECTIVITY
# Buffers and inverters are repeaters, and delay cells are the hold repair's. The walk passes both.
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master]} { return repeater }
  if {[string match {sg13g2_dlygate*} $master]} { return delay }
  return {}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return {}
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return {}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return {}
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}

proc is_end {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock] || [$master isPad] || [$master isCover]}]
}

# Receiving end of the stage being walked: the next station's flops, or registers and macros that match the
# bus's receiver patterns.
proc is_receiver {inst} {
  if {[dict exists $::receiver_flops [$inst getName]]} { return 1 }
  if {[llength $::receiver_flops] > 0} { return 0 }
  if {![[$inst getMaster] isSequential]} { return 0 }
  foreach pattern $::receiver_patterns {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# Registers and macros that a logic cell reaches, stopping at the first receiver found unless all are asked for.
proc cone_ends {start all} {
  set ends {}
  set queue [list $start]
  set seen [dict create [$start getName] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach sink [sinks_of [$iterm getNet]] {
        set next [$sink getInst]
        if {[dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        if {[is_end $next]} {
          lappend ends $next
          if {!$all && [is_receiver $next]} { return $ends }
        } else {
          lappend queue $next
        }
      }
    }
    if {[dict size $seen] > 200000} { fail "the logic cone of [$start getName] has over 200000 cells" }
  }
  return $ends
}

# A gate that the functional mode's case analysis holds constant, such as the test_mode gate of scan_out.
proc constant_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [sta::pin_sim_logic_value [sta::db_to_sta_pin $iterm]] in {0 1}} { return 1 }
  }
  return 0
}

# What a bus pin leads to: trunk (this stage's receiver), bus (a station of another bus), scan (scan data and
# enable pins) or branch (any other logic). A repeater or delay cell leads to what its output net does.
proc sink_class {iterm} {
  set inst [$iterm getInst]
  set key [$inst getName]/[[$iterm getMTerm] getName]
  if {[info exists ::sink_classes($key)]} { return $::sink_classes($key) }
  set master [$inst getMaster]
  if {[$master isSequential] && [[$iterm getMTerm] getName] in {SCD SCE}} {
    set classes scan
  } elseif {[cell_kind $inst] ne {}} {
    set classes branch
    set net [output_net $inst]
    if {$net ne {}} { set classes [net_class $net] }
  } elseif {[is_receiver $inst]} {
    set classes trunk
  } elseif {[dict exists $::all_station_flops [$inst getName]]} {
    set classes bus
  } elseif {[is_end $inst]} {
    set classes branch
  } elseif {[constant_output $inst]} {
    set classes scan
  } else {
    set classes branch
    foreach end [cone_ends $inst 0] {
      if {[is_receiver $end]} { set classes trunk }
    }
  }
  set ::sink_classes($key) $classes
  return $classes
}

proc net_class {net} {
  set name [$net getName]
  if {[info exists ::net_classes($name)]} { return $::net_classes($name) }
  set classes {}
  foreach iterm [sinks_of $net] {
    foreach class [sink_class $iterm] {
      if {$class ni $classes} { lappend classes $class }
    }
  }
  if {[llength [$net getBTerms]] > 0 && "branch" ni $classes} { lappend classes branch }
  set ::net_classes($name) $classes
  return $classes
}

# One class for a net or cell of the bus: its trunk, another bus's trunk, a side branch or the scan chain.
proc verdict {classes} {
  foreach class {trunk bus branch scan} {
    if {$class in $classes} { return $class }
  }
  return scan
}

# Repeaters, delay cells and nets of a tree
proc collect_tree {net nets_name cells_name} {
  upvar $nets_name nets $cells_name cells
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] [list $net [net_class $net]]
    foreach iterm [sinks_of $net] {
      set inst [$iterm getInst]
      if {[cell_kind $inst] eq {}} continue
      dict set cells [$inst getName] [list $inst [sink_class $iterm]]
      set output [output_net $inst]
      if {$output ne {}} { lappend queue $output }
    }
  }
}

# Side branches: the pins of a trunk net whose fan-out reaches neither this stage's receiver nor another bus.
proc branch_roots {net} {
  set roots {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [sinks_of $net] {
      set classes [sink_class $iterm]
      if {"trunk" in $classes} {
        set output [output_net [$iterm getInst]]
        if {[cell_kind [$iterm getInst]] ne {} && $output ne {}} { lappend queue $output }
      } elseif {[verdict $classes] eq "branch"} {
        lappend roots $iterm
      }
    }
  }
  return $roots
}

# Extent of one side branch
proc branch_extent {root} {
  set repeaters 0
  set nets {}
  set ends {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue iterm]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] in {SCD SCE}} continue
    if {[cell_kind $inst] ne {}} {
      if {[cell_kind $inst] eq "repeater"} { incr repeaters }
      set net [output_net $inst]
      if {$net eq {}} continue
      lappend nets $net
      lappend queue {*}[sinks_of $net]
    } elseif {[is_end $inst]} {
      lappend ends $inst
    } else {
      lappend ends {*}[cone_ends $inst 1]
    }
  }
  return [list $repeaters $nets [lsort -unique $ends]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register name without bit and cell suffix
proc register_name {inst} {
  regsub {(\\?\[.*)?\$.*$} [$inst getName] {} name
  regsub {\\?\[.*$} $name {} name
  return $name
}

# Routed length and layers
proc net_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return [list -1 {}] }
  set layers {}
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

# TIMING
# Setup paths of a station's flops, the scan hop aside. Each is a trunk stage when it ends at the stage's
# receiver, and a branch stage when it ends at other logic. The path objects are read before any report.
proc stage_slacks {paths worst_name} {
  upvar $worst_name worst
  foreach path $paths {
    set pin [get_property $path endpoint]
    set endpoint [get_full_name $pin]
    if {[string match */SCD $endpoint] || [string match */SCE $endpoint]} continue
    set slack [get_property $path slack]
    if {$::stage_side eq "into"} {
      set class trunk
    } elseif {[$pin is_top_level_port]} {
      set class branch
    } else {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[is_receiver $inst]} {
        set class trunk
      } elseif {[dict exists $::all_station_flops [$inst getName]]} {
        continue
      } else {
        set class branch
      }
    }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack $endpoint]
    }
  }
}

# BUS BY BUS
set rows {}
set faults {}
set notes {}
set details {}
foreach {name stations patterns} $buses {
  set nets {}
  set cells {}
  set worst {}
  set branches {}
  set width 0
  foreach station $stations next [concat [lrange $stations 1 end] {{}}] {
    if {![dict exists $station_flops $station]} {
      lappend faults "$name: no flops of $station"
      continue
    }
    set flops [dict get $station_flops $station]
    if {$width == 0} { set width [llength $flops] }

    # Driver side of the first station: back through repeaters to the driving cell, then forward from its net.
    # Only the trunk is kept there, since the driver's other loads are its own unit's logic.
    if {$station eq [lindex $stations 0]} {
      array unset ::net_classes
      array unset ::sink_classes
      set ::receiver_flops {}
      foreach flop $flops { dict set ::receiver_flops [$flop getName] 1 }
      set driver_nets {}
      set driver_cells {}
      foreach flop $flops {
        set net [[$flop findITerm D] getNet]
        while {[set driver [driver_of $net]] ne {} && [cell_kind [$driver getInst]] ne {}} {
          set net [input_net [$driver getInst]]
        }
        collect_tree $net driver_nets driver_cells
      }
      dict for {key entry} $driver_nets {
        if {[verdict [lindex $entry 1]] eq "trunk"} { dict set nets $key [list [lindex $entry 0] trunk] }
      }
      dict for {key entry} $driver_cells {
        if {[verdict [lindex $entry 1]] eq "trunk"} { dict set cells $key [list [lindex $entry 0] trunk] }
      }
    }

    # From the station to the next one, or to the receiving end.
    array unset ::net_classes
    array unset ::sink_classes
    set ::receiver_flops {}
    set ::receiver_patterns $patterns
    if {$next ne {} && [dict exists $station_flops $next]} {
      foreach flop [dict get $station_flops $next] { dict set ::receiver_flops [$flop getName] 1 }
    }
    foreach flop $flops {
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} continue
      collect_tree $net nets cells
      if {"trunk" ni [net_class $net]} { lappend faults "$name: [$flop getName] reaches no receiver" }
      foreach root [branch_roots $net] { lappend branches [list $root [$flop findITerm Q]] }
    }
    set pattern [string map {[ \\[ ] \\]} $station]
    set ::stage_side into
    stage_slacks [find_timing_paths -path_delay max -to [get_pins $pattern.*/D] -group_path_count 1 \
      -endpoint_path_count 1] worst
    set ::stage_side out
    stage_slacks [find_timing_paths -path_delay max -from [get_cells $pattern.*] -group_path_count 100000 \
      -endpoint_path_count 1] worst
  }

  # Nets and cells by their class across the stages.
  set length {trunk 0 branch 0}
  set longest 0
  set layers {}
  set unrouted 0
  set shared 0
  dict for {net_name entry} $nets {
    lassign $entry net classes
    set class [verdict $classes]
    if {$class ni {trunk branch}} continue
    lassign [net_length $net] net_length net_layers
    if {$net_length < 0} {
      incr unrouted
      continue
    }
    dict incr length $class $net_length
    if {$class eq "trunk"} {
      set longest [expr {max($longest, $net_length)}]
      foreach layer $net_layers { dict set layers $layer 1 }
      if {"branch" in $classes} { incr shared }
    }
  }
  set counts {trunk_repeater 0 trunk_delay 0 branch_repeater 0 branch_delay 0}
  dict for {cell_name entry} $cells {
    lassign $entry inst classes
    set class [verdict $classes]
    if {$class in {trunk branch}} { dict incr counts ${class}_[cell_kind $inst] }
  }

  # Each side branch with its repeaters, wire and registers, and their distance from the station flop.
  set branch_registers {}
  set reach 0
  foreach entry $branches {
    lassign $entry root source
    lassign [branch_extent $root] repeaters branch_nets ends
    set wire 0
    foreach net $branch_nets { set wire [expr {$wire + max(0, [lindex [net_length $net] 0])}] }
    lassign [center [$source getInst]] x0 y0
    set farthest 0
    set names {}
    foreach end $ends {
      lassign [center $end] x y
      set farthest [expr {max($farthest, abs($x - $x0) + abs($y - $y0))}]
      dict set names [register_name $end] 1
      dict set branch_registers [register_name $end] 1
    }
    set reach [expr {max($reach, $farthest)}]
    lappend details [format "%-20s %-66s %2d repeaters %5.0f um wire, %5.0f um to %s" $name \
      "[[$source getInst] getName]" $repeaters [expr {double($wire) / $dbu}] \
      [expr {double($farthest) / $dbu}] [join [dict keys $names] " "]]
  }

  if {$unrouted > 0} { lappend faults "$name: $unrouted nets without wires" }
  if {![dict exists $worst trunk]} { lappend faults "$name: no timed trunk stage" }
  foreach class {trunk branch} {
    if {[dict exists $worst $class] && [lindex [dict get $worst $class] 0] < 0} {
      lappend faults "$name: $class stage slack [format %.3f [lindex [dict get $worst $class] 0]] ns at\
        [lindex [dict get $worst $class] 1]"
    }
  }
  set slacks {trunk none branch none}
  foreach class {trunk branch} {
    if {[dict exists $worst $class]} { dict set slacks $class [format %.3f [lindex [dict get $worst $class] 0]] }
  }
  set branch_bits [llength [lsort -unique [lmap entry $branches {[[lindex $entry 1] getInst] getName}]]]
  lappend rows [list $name $width [llength $stations] [dict get $counts trunk_repeater] [dict get $counts trunk_delay] \
    [format %.0f [expr {double([dict get $length trunk]) / $dbu}]] [format %.0f [expr {double($longest) / $dbu}]] \
    [string map {TopMetal TM Metal M} [join [lsort [dict keys $layers]] ,]] [dict get $slacks trunk] $branch_bits \
    [dict get $counts branch_repeater] [format %.0f [expr {double($reach) / $dbu}]] [dict get $slacks branch]]
  if {[dict exists $worst trunk]} {
    lappend notes [format "%-20s worst trunk stage ends at %s" $name [lindex [dict get $worst trunk] 1]]
  }
  if {[llength $branches] > 0} {
    lappend notes [format "%-20s side branches end at %s" "" [join [dict keys $branch_registers] ", "]]
    lappend notes [format "%-20s %d trunk nets also feed a side branch directly, and their wire counts as trunk" "" \
      $shared]
  }
}

# REPORT
set columns {bus bits stations repeaters delay_cells wire_um longest_um layers slack_ns branch_bits branch_repeaters
  branch_reach_um branch_slack_ns}
set layout "%-20s %4s %8s %9s %11s %7s %10s %-14s %8s %11s %16s %15s %15s"
set report [open $::env(SCRIPTS_REPORT) w]
foreach out [list stdout $report] {
  puts $out "bus_plan: $def, routed, parasitics from $spef, setup at the slow corner"
  puts $out [format $layout {*}$columns]
  foreach row $rows { puts $out [format $layout {*}$row] }
  puts $out ""
  foreach line $notes { puts $out $line }
}
puts $report ""
puts $report "Side branches by the station flop whose output net they leave:"
foreach line $details { puts $report $line }
close $report

# TABLE FOR THE DOCUMENTS
set table [open $::env(SCRIPTS_TABLE) w]
puts $table "Bus plan"
puts $table "========"
puts $table ""
puts $table "Generated by ``scripts/bus_plan.tcl`` (``make bus_plan``) from the routed layout ``$def`` and the"
puts $table "sign-off's slow-corner parasitics ``$spef``. Slacks are setup slacks at the slow corner"
puts $table "(1.08 V, 125 C) in the functional mode, with 5% OCV and propagated clocks."
puts $table ""
puts $table ".. list-table::"
puts $table "   :header-rows: 1"
puts $table ""
set headings {bus bits stations repeaters {delay cells} {wire (um)} {longest net (um)} layers {worst trunk stage slack (ns)}
  {bits with side branches} {branch repeaters} {branch reach (um)} {branch slack (ns)}}
foreach row [concat [list $headings] $rows] {
  set marker "   * - "
  foreach cell $row {
    puts $table "$marker$cell"
    set marker "     - "
  }
}
puts $table ""
puts $table "A bus's trunk is every net, repeater (buffer or inverter) and hold delay cell on a path from its driving"
puts $table "register or macro pin through its stations to its receiving station, register or macro pin. A side branch"
puts $table "is a net or fan-out that leaves the trunk after a station towards other logic and reaches none of these,"
puts $table "such as the write stations' address and enable bits that the error-loop measurement for the LOOP status"
puts $table "register reads. Its repeaters are those on its own nets up to the first logic gate or register, its reach"
puts $table "is the largest distance from the station flop to the registers that it feeds, and its stages are timed"
puts $table "and must meet timing as well. A repeater or net shared by several buses counts in each. Scan connections"
puts $table "and logic that the functional mode holds constant belong to neither."
close $table

puts "figure bus_plan_worst_slack_ns [tcl::mathfunc::min {*}[lmap row $rows {
  expr {[lindex $row 8] eq "none" ? 0 : [lindex $row 8]}}]]"
foreach fault $faults { puts "bus_plan: $fault" }
if {[llength $faults] > 0} { fail "[llength $faults] faults in the bus plan" }
puts "bus_plan: PASS [llength $rows] buses, every trunk and side branch stage slack non-negative"
