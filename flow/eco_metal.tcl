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
source $::env(BALLARAT_FLOW_DIR)/fastroute.tcl

set block [ord::get_db_block]
set report [open $work/layout.txt w]
set log [open $work/layout_log.txt w]

# START
# Every instance with its master, place, orientation and status, and every dont_touch instance and net.
proc cell_record {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}
proc kept_record {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] { if {[$inst isDoNotTouch]} { lappend kept inst:[$inst getName] } }
  foreach net [[ord::get_db_block] getNets] { if {[$net isDoNotTouch]} { lappend kept net:[$net getName] } }
  return [lsort $kept]
}
set start_cells [cell_record]
set start_kept [kept_record]
puts $report "figure start_cells [dict size $start_cells]"
puts $report "figure start_dont_touch [llength $start_kept]"
set file [open $work/start_fillers.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    puts $file "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
}
close $file

# EDITS
# dont_touch is lifted from each instance and net that an edit touches, and set again once all edits are in.
set ::lifted {}
set ::touched {}
proc lift {object kind} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    dict set ::lifted $kind:[$object getName] $object
  }
}
proc find_net {kind name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: no $kind net $name" }
  return $net
}
proc find_iterm {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $pin on $name" }
  lift $inst inst
  return $iterm
}
proc leave {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lift $net net
    dict set ::touched [$net getName] 1
    $iterm disconnect
    puts $::log "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] left [$net getName]"
  }
}
proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "eco: net $name exists already" }
  odb::dbNet_create [ord::get_db_block] $name
  dict set ::touched $name 1
}
proc eco_free {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no spare $name" }
  lift $inst inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { leave $iterm }
  }
}
proc eco_connect {name pin kind net_name} {
  set iterm [find_iterm $name $pin]
  set net [find_net $kind $net_name]
  leave $iterm
  lift $net net
  $iterm connect $net
  dict set ::touched $net_name 1
  puts $::log "$name/$pin joined $net_name"
}
proc eco_move {name pin kind net_name} {
  eco_connect $name $pin $kind $net_name
}
proc eco_keep_net {kind net_name} {
  dict set ::touched [[find_net $kind $net_name] getName] 1
}

global_route -start_incremental
source $::env(ECO_EDITS)
dict for {key object} $::lifted { $object setDoNotTouch 1 }
puts $report "figure dont_touch_lifted [dict size $::lifted]"
set end_kept [kept_record]
proc missing_from {list other} {
  set count 0
  foreach item $list { if {[lsearch -exact -sorted $other $item] < 0} { incr count; puts $::log "dont_touch differs $item" } }
  return $count
}
set lifted_left [missing_from $start_kept $end_kept]
set kept_added [missing_from $end_kept $start_kept]
puts $report "figure dont_touch_left_lifted $lifted_left"
puts $report "figure dont_touch_added $kept_added"

# CELLS UNCHANGED
set end_cells [cell_record]
set added 0
set removed 0
set resized 0
set moved 0
dict for {name entry} $end_cells {
  if {![dict exists $start_cells $name]} { incr added; puts $log "added $name"; continue }
  set before [dict get $start_cells $name]
  if {[lindex $before 0] ne [lindex $entry 0]} { incr resized; puts $log "resized $name" }
  if {[lrange $before 1 end] ne [lrange $entry 1 end]} { incr moved; puts $log "moved $name" }
}
dict for {name entry} $start_cells {
  if {![dict exists $end_cells $name]} { incr removed; puts $log "removed $name" }
}
foreach {figure value} [list cells_added $added cells_removed $removed cells_resized $resized cells_moved $moved] {
  puts $report "figure $figure $value"
}

# ROUTE THE TOUCHED NETS
set rerouted 0
foreach name [lsort [dict keys $::touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: touched net $name is gone" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
  puts $log "reroute $name"
}
puts $report "figure nets_rerouted $rerouted"
global_route -end_incremental
detailed_route -output_drc $work/route_drc.rpt -droute_end_iter 64 -verbose 1
set file [open $work/touched.txt w]
puts $file [join [lsort [dict keys $::touched]] "\n"]
close $file
close $log
close $report
if {$added || $removed || $resized || $moved || $lifted_left || $kept_added} {
  error "eco: the metal-only change altered cells or dont_touch (see $work/layout.txt)"
}
write_db $::env(ECO_OUTPUT)
