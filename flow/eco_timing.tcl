set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
}
set work $::env(ECO_WORK)

# VIEWS
define_corners slow fast
foreach {corner cells pads memories} {
  slow sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $kit/sg13g2_io/lib/$pads.lib
  foreach macro $macros { read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$memories.lib }
}
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
source $::env(BALLARAT_FLOW_DIR)/extraction.tcl
source $::env(BALLARAT_FLOW_DIR)/eco_common.tcl
extract_corners $work/routed

set block [ord::get_db_block]
set report [open $work/timing.txt w]
set log [open $work/timing_log.txt w]

# CELLS AND NETS OF THE CHANGE
# The earlier steps list the cells they added and the nets whose connections changed.
set touched {}
foreach name [split [string trim [read [open $::env(ECO_CREATED)]]] "\n"] { dict set ::eco_created $name 1 }
foreach name [split [string trim [read [open $::env(ECO_TOUCHED)]]] "\n"] { dict set touched $name 1 }

# TOUCHED ENDPOINTS
# The timing ends reached from a changed net or a new cell through logic, and the data pins of the registers
# that a changed clock net reaches.
proc touched_endpoints {} {
  set block [ord::get_db_block]
  set queue {}
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend queue $net }
  }
  foreach name [dict keys $::eco_created] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
  }
  set seen {}
  set ends {}
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [load_iterms $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_kept $inst]} {
        if {$pin in {CLK GATE_N}} {
          foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [[$other getMTerm] getName] ni {CLK GATE_N}} {
              dict set ends "[$inst getName]/[[$other getMTerm] getName]" 1
            }
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend queue [$other getNet] }
          }
        } else {
          dict set ends "[$inst getName]/$pin" 1
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend queue [$other getNet] }
      }
    }
  }
  return $ends
}
set ends [touched_endpoints]
puts $report "figure touched_endpoints [dict size $ends]"

proc worst_slacks {ends} {
  set result {}
  foreach delay {max min} {
    foreach corner {slow fast} {
      set worst INF
      foreach name [dict keys $ends] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} { set worst $slack }
      }
      dict set result $delay $worst
    }
  }
  return $result
}

proc figures {stage ends} {
  foreach {side delay} {setup max hold min} {
    with_output_to_variable text {report_worst_slack -$delay -digits 3}
    puts $::report "figure ${stage}_${side}_slack_ns [lindex $text end]"
  }
  set worst [worst_slacks $ends]
  puts $::report "figure ${stage}_touched_setup_slack_ns [format %.3f [dict get $worst max]]"
  puts $::report "figure ${stage}_touched_hold_slack_ns [format %.3f [dict get $worst min]]"
}
figures before $ends

# REPAIR
# Only new cells may change. Every cell of the start is marked dont_touch, so setup repair sizes and buffers
# the patch alone and hold cells go in front of the pins that miss.
foreach inst [$block getInsts] {
  if {![dict exists $::eco_created [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    $inst setDoNotTouch 1
  }
}
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
}
foreach entry $fillers { odb::dbInst_destroy [$block findInst [lindex $entry 0]] }
set statuses [record_places]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
global_route -start_incremental

if {$::env(ECO_SETUP_MARGIN) ne ""} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves {*}$::env(ECO_SETUP_OPTIONS)
}
# Hold cells go in front of pins of the start's registers, which dont_touch would refuse.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
repair_touched_hold $ends $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_FLOOR)
foreach entry $::eco_hold_cells { puts $log "hold cell $entry" }
puts $report "figure hold_cells [llength $::eco_hold_cells]"

# New and resized cells take legal sites with the start's cells locked.
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    eco_track $inst
    lappend repair_cells $inst
  }
}
puts $report "figure start_cells_put_back [restore_places $statuses]"
legalize_new $statuses
puts $report "figure existing_cells_moved [check_existing_places $statuses]"
puts $report "figure repair_cells [llength $repair_cells]"

# Each repair cell's endpoints must be among the touched ones.
set outside 0
foreach inst $repair_cells {
  set reached {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set saved $::touched
      set ::touched [dict create [[$iterm getNet] getName] 1]
      set saved_created $::eco_created
      set ::eco_created {}
      set reached [touched_endpoints]
      set ::touched $saved
      set ::eco_created $saved_created
    }
    if {[$iterm getNet] ne "NULL"} { dict set ::touched [[$iterm getNet] getName] 1 }
  }
  foreach end [dict keys $reached] {
    set inside [dict exists $ends $end]
    if {!$inside} { incr outside }
    puts $log "repair [$inst getName] [[$inst getMaster] getName] reaches $end [expr {$inside ? "touched" : "OUTSIDE"}]"
  }
}
puts $report "figure repair_endpoints_outside_touched $outside"

# ROUTE AND FILL
foreach inst $repair_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
global_route -end_incremental
detailed_route -output_drc $work/route_drc.rpt -droute_end_iter 64 -verbose 1
restore_fillers $fillers $::env(ECO_FILL_CELLS) $work/fillers_removed.txt $::env(ECO_FILL_PREFIX)
global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT)

set file [open $work/created.txt w]
puts $file [join [dict keys $::eco_created] "\n"]
close $file
set file [open $work/touched.txt w]
puts $file [join [dict keys $::touched] "\n"]
close $file
figures after $ends
close $log
close $report
