set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
}

proc fail {text} {
  puts "cell_causes: FAIL $text"
  flush stdout
  exit 1
}

# INPUTS
foreach name {SCRIPTS_LAYOUT SCRIPTS_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set layout $::env(SCRIPTS_LAYOUT)
set table_file $::env(SCRIPTS_TABLE)
file delete -force $table_file
if {![file exists $layout]} { fail "missing $layout" }

# LAYOUT
if {[file extension $layout] eq ".odb"} {
  if {[catch {read_db $layout} message]} { fail "read_db $layout: $message" }
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
  read_def $layout
}
set block [ord::get_db_block]

# NAME FAMILIES
# The flow's steps name the cells that they add: repair_design load_slew, max_cap, fanout and wire,
# repair_timing rebuffer and split, hold repair hold (in the flow and the ECO alike), the tree builder clkbuf
# and clkload, flow/port_delays.tcl port_delay, and flow/spare_cells.tcl spare, whose delay cells are unused. Cells of the netlist keep a hierarchical name.
set repeater_families {load_slew max_cap fanout wire rebuffer split}
proc family {name} {
  if {[string first . $name] >= 0} { return netlist }
  if {[regexp {^(port_delay|clkbuf|clkload)_} $name -> prefix]} { return $prefix }
  if {[regexp {^([A-Za-z]+(?:_[A-Za-z]+)*?)_?[0-9]} $name -> prefix]} { return $prefix }
  return other
}

# CONNECTIVITY
# Buffers and delay cells pass a signal on unchanged. Inverters belong to the clock tree and to logic.
proc passes {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

proc pin_net {inst input} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {($input && [$iterm isInputSignal]) || (!$input && [$iterm isOutputSignal])} { return [$iterm getNet] }
  }
  return NULL
}

# What a net reaches through buffers and delay cells only: the macros whose inputs it feeds, and whether it
# also feeds scan data pins or other pins
proc reach {net} {
  if {$net eq "NULL"} { return {{} 0 0} }
  set key [$net getName]
  if {[info exists ::reach_of($key)]} { return $::reach_of($key) }
  set macros {}
  set scan 0
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getName]
    } elseif {[passes $inst]} {
      lassign [reach [pin_net $inst 0]] more more_scan more_other
      lappend macros {*}$more
      set scan [expr {$scan || $more_scan}]
      set other [expr {$other || $more_other}]
    } elseif {[[$iterm getMTerm] getName] in {SCD SI}} {
      set scan 1
    } else {
      set other 1
    }
  }
  set ::reach_of($key) [list [lsort -unique $macros] $scan $other]
}

# Whether a net comes from an input pad or port through buffers and delay cells only
proc from_port {net} {
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} { return 1 }
    if {[passes $inst]} { return [from_port [pin_net $inst 1]] }
    return 0
  }
  return 0
}

# CAUSES
# Every delay cell and every sg13g2_buf_1, first match wins: clock tree (by name or a clock net at its
# output), the delay cells behind the pads, cells in front of macro inputs, hold cells on paths from input
# ports (shift mode), other hold cells, then the repeaters of setup and electrical repair. A cell off the clock
# tree whose name is of another family fails, so that a new step of the flow gets its cause.
set cells 0
set masters {}
set counts {}
set per_macro {}
set listing {}
set unknown {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set type [[$inst getMaster] getType]
  if {[[$inst getMaster] isBlock] || [string match PAD* $type] || [string match COVER* $type]
      || [string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} continue
  incr cells
  dict incr masters $master
  if {![string match sg13g2_dlygate* $master] && $master ne "sg13g2_buf_1"} continue

  set name [$inst getName]
  set kind [family $name]
  set output [pin_net $inst 0]
  lassign [reach $output] reached scan other
  set sink [expr {[llength $reached] > 0 ? "macro" : $other ? "data" : $scan ? "scan" : "none"}]
  if {$kind in {clkbuf clkload} || ($output ne "NULL" && [$output getSigType] eq "CLOCK")} {
    set cause clock_tree
    set sink clock
  } elseif {$kind eq "spare"} {
    set cause spares
  } elseif {$kind ni [concat hold port_delay $repeater_families]} {
    lappend unknown $name
    continue
  } elseif {$kind eq "port_delay"} {
    set cause input_ports
  } elseif {[llength $reached] > 0} {
    set cause macro_inputs
  } elseif {$kind eq "hold" && [from_port [pin_net $inst 1]]} {
    set cause input_ports
  } elseif {$kind eq "hold"} {
    set cause other_hold
  } else {
    set cause repeaters
  }
  dict incr counts [list $cause $master $kind $sink]
  if {$cause eq "macro_inputs"} { dict incr per_macro [list [lindex $reached 0] $master] }
  lappend listing [list $name $master $kind $cause $sink [expr {$cause eq "macro_inputs" ? [lindex $reached 0] : "-"}]]
}
if {[llength $unknown] > 0} {
  fail "[llength $unknown] cells of no known family, the first [lindex $unknown 0]"
}
if {[llength $listing] == 0} { fail "no delay cells or sg13g2_buf_1 in $layout" }

# TABLE
set table [open $table_file w]
puts $table [join {row layout cells} \t]
puts $table [join [list cells $layout $cells] \t]
puts $table [join {row master count} \t]
foreach master [lsort [dict keys $masters]] { puts $table [join [list master $master [dict get $masters $master]] \t] }
puts $table [join {row cause master family sink count} \t]
foreach key [lsort [dict keys $counts]] { puts $table [join [list cause {*}$key [dict get $counts $key]] \t] }
puts $table [join {row macro master count} \t]
foreach key [lsort [dict keys $per_macro]] { puts $table [join [list macro {*}$key [dict get $per_macro $key]] \t] }
puts $table [join {row name master family cause sink macro} \t]
foreach row [lsort -index 0 $listing] { puts $table [join [list cell {*}$row] \t] }
close $table

# SUMMARY
# Hold cells elsewhere are split by what they feed: scan data pins only (shift mode), or other pins.
foreach {cause sinks} {clock_tree * input_ports * macro_inputs * other_hold scan other_hold {data none} repeaters * spares *} {
  set delay 0
  set buffer 0
  dict for {key count} $counts {
    lassign $key reason master kind sink
    if {$reason ne $cause || ($sinks ne "*" && $sink ni $sinks)} continue
    if {$master eq "sg13g2_buf_1"} { incr buffer $count } else { incr delay $count }
  }
  set label [expr {$sinks eq "*" ? $cause : "$cause ([lindex $sinks 0])"}]
  puts [format "cell_causes: %-19s %6d delay cells %6d sg13g2_buf_1" $label $delay $buffer]
}
puts "cell_causes: done, $cells cells, [llength $listing] delay cells and sg13g2_buf_1 classified in $table_file"
