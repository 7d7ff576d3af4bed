set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
}

proc fail {text} {
  puts "clock_tree_levels: FAIL $text"
  flush stdout
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

# INPUTS
# SCRIPTS_SPEF names a SPEF file, or is "placement" for the placement estimate of an unrouted database.
set layout [setting SCRIPTS_LAYOUT]
set spef [setting SCRIPTS_SPEF]
set sdc [setting SCRIPTS_SDC]
set corner_name [setting SCRIPTS_CORNER]
set nets_file [setting SCRIPTS_NETS]
set sinks_file [setting SCRIPTS_SINKS]
file delete -force $nets_file $sinks_file
foreach file [concat $layout $sdc [expr {$spef eq "placement" ? {} : $spef}]] {
  if {![file exists $file]} { fail "missing $file" }
}

# VIEWS
set views {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner_name]} { fail "unknown corner $corner_name, not one of [dict keys $views]" }
lassign [dict get $views $corner_name] cell_view pad_view memory_view
read_liberty $platform/lib/$cell_view.lib
read_liberty $kit/sg13g2_io/lib/$pad_view.lib
foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_$memory_view.lib }
read_liberty flow/views/bondpad_70x70.lib
if {[file extension $layout] ne ".odb"} { fail "$layout is not a database (.odb)" }
if {[catch {read_db $layout} message]} { fail "read_db $layout: $message" }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[catch {read_sdc $sdc} message]} { fail "read_sdc $sdc: $message" }
set_propagated_clock [all_clocks]
if {$spef eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} elseif {[catch {read_spef $spef} message]} {
  fail "read_spef $spef: $message"
}
set corner [sta::cmd_corner]

# TREE
# Down the clk tree from the pad through buffers, inverters and clock gates. A net's level is the number of
# these cells from the pad's core-side output to its driver, so the pad's output is level 0. Register, latch
# and macro clock pins are sinks, and so are the clock muxes of the other domains, which take clk in shift
# mode only.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return {}
}

set clk [$block findBTerm clk]
if {$clk eq "NULL" || [$clk getNet] eq "NULL"} { fail "no clk port or net" }
set root {}
foreach iterm [[$clk getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set root [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if {$root eq {} || $root eq "NULL"} { fail "no pad on the clk port" }

# Each net: level, parent net, clock gate above it (or -), part of the tree (root, tree, gated, branch, synchronizer)
set info [dict create [$root getName] [list 0 - - root]]
set order [list $root]
set sinks_of [dict create]
set sink_rows {}
set other_loads 0
for {set index 0} {$index < [llength $order]} {incr index} {
  set net [lindex $order $index]
  lassign [dict get $info [$net getName]] level parent gate part
  dict set sinks_of [$net getName] {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set output {}
    if {[regexp {^sg13g2_(buf|inv)_} $master] && $pin eq "A"} {
      set output [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master] && $pin eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    }
    if {$output ne {} && $output ne "NULL"} {
      set name [$inst getName]
      set next_gate [expr {[regexp {^sg13g2_s?lgcp_} $master] ? $name : $gate}]
      if {[string match macro_clock_* $name]} {
        set next_part branch
      } elseif {[string match synchronizer_clock_* $name]} {
        set next_part synchronizer
      } elseif {$part in {root tree} && $next_gate ne "-"} {
        set next_part gated
      } elseif {$part eq "root"} {
        set next_part tree
      } else {
        set next_part $part
      }
      if {[dict exists $info [$output getName]]} { fail "net [$output getName] reached twice" }
      dict set info [$output getName] [list [expr {$level + 1}] [$net getName] $next_gate $next_part]
      lappend order $output
      continue
    }
    set kind other
    if {[[$inst getMaster] isBlock]} {
      set kind macro
    } elseif {[regexp {^sg13g2_(sdf|df|dll|dlh)} $master]} {
      set kind register
    } elseif {[string match sg13g2_mux2_* $master]} {
      set kind mux
    }
    if {$kind eq "other"} { incr other_loads }
    lassign [$iterm getAvgXY] found x y
    lappend sink_rows [list "[$inst getName]/$pin" $master $kind [$net getName] $level \
      [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]]
    dict lappend sinks_of [$net getName] "[$inst getName]/$pin"
  }
}
if {$other_loads > 0} { fail "$other_loads loads of the clk tree are neither cells of the tree nor clock pins" }

# Sinks below each net, from the leaves up, as a count and a checksum of their sorted names, so that two
# layouts' nets that hold the same registers can be matched. The macro and synchronizer branches are the
# flow's, built after the tree, so their pins are left out of the nets that they split from.
set children [dict create]
foreach net $order {
  lassign [dict get $info [$net getName]] level parent gate part
  if {$parent ne "-" && $part ni {branch synchronizer}} { dict lappend children $parent [$net getName] }
}
set below [dict create]
foreach net [lreverse $order] {
  set name [$net getName]
  set names [dict get $sinks_of $name]
  if {[dict exists $children $name]} {
    foreach child [dict get $children $name] { lappend names {*}[dict get $below $child] }
  }
  dict set below $name $names
}

# NETS
set nets [open $nets_file w]
puts $nets [join {net level parent part gate driver master x_um y_um loads sinks signature wire_um pin_ff wire_ff
  internal_uw switching_uw leakage_uw} \t]
set total 0.0
foreach net $order {
  set name [$net getName]
  lassign [dict get $info $name] level parent gate part
  set driver [driver_of $net]
  if {$driver eq {}} { fail "net $name has no driver" }
  set inst [$driver getInst]
  lassign [$driver getAvgXY] found x y
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  set names [lsort [dict get $below $name]]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set sta_net [sta::find_net $name]
  if {$sta_net eq "NULL"} { fail "net $name is not in the timing graph" }
  set pin_cap [$sta_net pin_capacitance $corner max]
  set wire_cap [$sta_net wire_capacitance $corner max]
  set sta_inst [sta::find_instance [$inst getName]]
  lassign [sta::instance_power $sta_inst $corner] internal switching leakage
  set total [expr {$total + $internal + $switching + $leakage}]
  puts $nets [join [list $name $level $parent $part $gate [$inst getName] [[$inst getMaster] getName] \
    [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]] $loads [llength $names] \
    [format %08x [zlib crc32 [join $names " "]]] [format %.2f [expr {double($length) / $dbu}]] \
    [format %.3f [expr {$pin_cap * 1e15}]] [format %.3f [expr {$wire_cap * 1e15}]] \
    [format %.4f [expr {$internal * 1e6}]] [format %.4f [expr {$switching * 1e6}]] \
    [format %.6f [expr {$leakage * 1e6}]]] \t]
}
close $nets

set sinks [open $sinks_file w]
puts $sinks [join {pin master kind net level x_um y_um} \t]
foreach row $sink_rows { puts $sinks [join $row \t] }
close $sinks

puts [format "clock_tree_levels: done, %d nets, %d sinks, tree and pad %.1f uW at %s" [llength $order] \
  [llength $sink_rows] [expr {$total * 1e6}] $corner_name]
