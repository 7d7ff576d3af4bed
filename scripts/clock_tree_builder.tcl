set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
}

proc fail {text} {
  puts "clock_tree_builder: FAIL $text"
  flush stdout
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

# INPUTS
# The placed database and SDC of the flow's placement stage, the tree stage's cell exclusions and tree
# options, and the spare cells to take out before the tree: those whose centre lies at SCRIPTS_SPARES_FROM
# to SCRIPTS_SPARES_TO um along x (both empty keeps every spare).
set layout [setting SCRIPTS_LAYOUT]
set sdc [setting SCRIPTS_SDC]
set dont_use [setting SCRIPTS_DONT_USE]
set tree_options [setting SCRIPTS_TREE_OPTIONS]
set output [setting SCRIPTS_OUTPUT]
set from {}
set to {}
if {[info exists ::env(SCRIPTS_SPARES_FROM)]} { set from $::env(SCRIPTS_SPARES_FROM) }
if {[info exists ::env(SCRIPTS_SPARES_TO)]} { set to $::env(SCRIPTS_SPARES_TO) }
if {($from eq "") != ($to eq "")} { fail "give both SCRIPTS_SPARES_FROM and SCRIPTS_SPARES_TO, or neither" }
file delete -force $output
foreach file [list $layout $sdc] {
  if {![file exists $file]} { fail "missing $file" }
}

# VIEWS
# As the flow's tree stage reads them
define_corners slow fast
foreach {corner cells pads memories} {
  slow sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $kit/sg13g2_io/lib/$pads.lib
  foreach macro $macros { read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$memories.lib }
}
if {[catch {read_db $layout} message]} { fail "read_db $layout: $message" }
if {[catch {read_sdc $sdc} message]} { fail "read_sdc $sdc: $message" }
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARES TAKEN OUT
# Their nets and cells are dont_touch, which refuses the removal, so that is lifted first.
set spares 0
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  incr spares
  if {$from eq ""} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {$x < $from || $x > $to} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && [llength [$net getITerms]] == 0} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}
if {$from ne "" && $spares == 0} { fail "no spare cells to take out in $layout" }
puts "clock_tree_builder: $removed of $spares spare cells taken out"

# TREE
repair_clock_inverters
clock_tree_synthesis {*}$tree_options

# Leaves of clk by the number of registers that they drive, and the tree's cells
set clk [[$block findBTerm clk] getNet]
set root {}
foreach iterm [$clk getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set root [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if {$root eq {} || $root eq "NULL"} { fail "no pad on the clk port" }
set pending [list $root]
set cells 0
set sizes {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      incr cells
      lappend pending [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      lappend pending [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^sg13g2_(sdf|df)} $master]} {
      incr registers
    }
  }
  if {$registers > 0} { dict incr sizes $registers }
}
set file [open $output w]
puts $file "tree_cells\t$cells"
foreach size [lsort -integer [dict keys $sizes]] { puts $file "leaves_of_$size\t[dict get $sizes $size]" }
close $file
puts "clock_tree_builder: done, $cells cells on the clk tree, leaves by registers\
  [join [lmap size [lsort -integer [dict keys $sizes]] {format %d:%d $size [dict get $sizes $size]}] { }]"
