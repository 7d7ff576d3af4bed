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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $::env(ECO_PATCH)
source $::env(BALLARAT_FLOW_DIR)/eco_common.tcl
set report [open $work/layout.txt w]
set log [open $work/layout_log.txt w]

# START
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
}
puts $report "figure start_fillers [llength $fillers]"

# The fillers go while new cells take sites. Those that no new cell needs are put back as they were.
foreach entry $fillers { odb::dbInst_destroy [$block findInst [lindex $entry 0]] }
set statuses [record_places]
puts $report "figure start_cells [dict size $statuses]"
global_route -start_incremental

# NEW CELLS AND NETS
set created {}
foreach entry $patch_cells {
  lassign $entry name master
  lappend created [eco_track [odb::dbInst_create $block [$db findMaster $master] $name]]
}
set new_registers {}
set index 0
foreach entry $patch_registers {
  lassign $entry name master
  set inst [eco_track [odb::dbInst_create $block [$db findMaster $master] $name]]
  lappend created $inst
  lappend new_registers $inst
  [$inst findITerm Q] connect [odb::dbNet_create $block "eco_register_q_$index"]
  incr index
}
foreach net $patch_nets { odb::dbNet_create $block $net }

# ENDPOINTS AND PATCH PINS
# Each endpoint leaves its old net, whose cone is swept later if nothing else reads it.
set old_nets {}
set touched {}
set leaf_pins {}
set sibling_pins {}
set constant_pins {}
foreach entry $patch_pins {
  lassign $entry kind name pin target role
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name in the layout" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $pin on $name" }
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    puts $log "endpoint $name/$pin left [[lindex $old_nets end] getName]"
  }
  switch $kind {
    drive - net {
      set net [$block findNet [lindex $target 0]]
      $iterm connect $net
      dict set touched [$net getName] 1
    }
    leaf {
      # Joined at the driver's own net at once, so that the sweep keeps reused logic.
      lappend leaf_pins [list $iterm {*}$target]
      set driver [$block findInst [lindex $target 0]]
      if {$driver eq "NULL"} { error "eco: no leaf driver [lindex $target 0]" }
      set root [[$driver findITerm [lindex $target 1]] getNet]
      if {$root eq "NULL"} {
        set root [odb::dbNet_create $block "eco_leaf_[$driver getId]_[lindex $target 1]"]
        [$driver findITerm [lindex $target 1]] connect $root
      }
      $iterm connect $root
    }
    sibling { lappend sibling_pins [list $iterm $role $target] }
    const { lappend constant_pins [list $iterm $target] }
    default { error "eco: patch pin kind $kind" }
  }
}

# CONSTANTS
set index 0
foreach entry $constant_pins {
  lassign $entry iterm value
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set tie [eco_track [odb::dbInst_create $block [$db findMaster $master] "eco_tie_$index"]]
  set net [odb::dbNet_create $block "eco_tie_net_$index"]
  [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
  $iterm connect $net
  lappend created $tie
  incr index
}

# DEAD CELLS
# Cells whose outputs no longer reach a load go, and then what fed only them. Registers, latches, clock gates,
# macros and pads stay, as do tie cells that still drive.
set removed [sweep_dead $old_nets touched]
foreach name $removed { puts $log "removed $name" }
puts $report "figure cells_removed [llength $removed]"

# PLACEMENT
# Each new cell starts at the mean place of the pins it connects to, leaves and endpoints fixed, then every
# existing cell is fixed while the new ones take the nearest free sites.
set places [initial_places $created $leaf_pins]
foreach inst $created {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
legalize_new $statuses
set moved_cells [check_existing_places $statuses]
puts $report "figure existing_cells_moved $moved_cells"

# LEAVES
# A leaf pin joins the net of its driver's buffer tree nearest to it that has room under the fanout limit.
foreach entry $leaf_pins {
  lassign $entry iterm driver_name driver_pin
  set driver [$block findInst $driver_name]
  if {$driver eq "NULL"} { error "eco: no leaf driver $driver_name" }
  set root [[$driver findITerm $driver_pin] getNet]
  $iterm disconnect
  set net [nearest_tree_net $root [$iterm getInst] {}]
  $iterm connect $net
  dict set touched [$net getName] 1
}

# CLOCK AND RESET OF NEW REGISTERS
# From the tree of the existing registers that share the net in the patched synthesis: the nearest leaf net
# with room, or else a copy of the nearest leaf's buffer on the same parent net.
foreach entry $sibling_pins {
  lassign $entry iterm role siblings
  set pin [expr {$role eq "clock" ? "CLK" : "RESET_B"}]
  set net [sibling_net $iterm $pin $siblings]
  $iterm connect $net
  dict set touched [$net getName] 1
}

# SCAN
set chains [read_chains $::env(ECO_CHAINS_IN)]
foreach inst $new_registers {
  set chains [stitch_new_register $inst $chains]
}
write_chains $chains $work/scan_chains.txt

# FANOUT
# Patch loads above the kit's fanout limit move behind new buffers.
set over [fanout_repair]
puts $report "figure nets_over_fanout $over"
if {$over > 0} { error "eco: $over nets stay over the fanout limit" }

# LEGAL PLACES FOR THE LATE CELLS
legalize_new $statuses
set moved_cells [check_existing_places $statuses]
puts $report "figure existing_cells_moved_after_buffers $moved_cells"
puts $report "figure cells_added [dict size $::eco_created]"
puts $report "figure tree_buffer_copies [llength $::eco_tree_copies]"
puts $report "figure fanout_buffers [llength $::eco_fanout_buffers]"
foreach entry $::eco_tree_copies { puts $log "tree copy $entry" }
foreach entry $::eco_fanout_buffers { puts $log "fanout buffer $entry" }
foreach entry $::eco_scan_links { puts $log "scan link $entry" }
check_placement -verbose

# ROUTE THE TOUCHED NETS
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
  puts $log "reroute $name"
}
puts $report "figure nets_rerouted $rerouted"
global_connect
global_route -end_incremental
detailed_route -output_drc $work/route_drc.rpt -droute_end_iter 64 -verbose 1

# FILLERS BACK
set removed_fillers [restore_fillers $fillers $::env(ECO_FILL_CELLS) $work/fillers_removed.txt eco_fill_patch_]
puts $report "figure fillers_removed $removed_fillers"
set file [open $work/start_fillers.txt w]
foreach entry $fillers { puts $file [lrange $entry 0 3] }
close $file
global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT)
set file [open $work/created.txt w]
puts $file [join [dict keys $::eco_created] "\n"]
close $file
set file [open $work/touched.txt w]
puts $file [join [dict keys $touched] "\n"]
close $file
set file [open $work/removed.txt w]
puts $file [join $removed "\n"]
close $file
close $log
close $report
