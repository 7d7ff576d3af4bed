set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(BALLARAT_BUILD)
file mkdir $build
set macros {
  RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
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
read_def $::env(BALLARAT_DEF)

# CONSTRAINTS
# Every query of the SDC that finds nothing is counted.
set ::unmatched 0
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query real_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [real_QUERY {*}$args]
    if {[llength $found] == 0} {
      incr ::unmatched
      puts "unmatched: QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(BALLARAT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# TIMING
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $build/place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $build/place_paths.txt
# Worst slack of each path group
foreach {side delay} {setup max hold min} {
  with_output_to_variable text {report_checks -path_delay $delay -format slack_only}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S.*\S)\s+(-?[0-9.]+|INF)$} $line -> group slack] && $group ne "Group"} {
      puts "figure ${side}_slack_[string map {" " _} $group]_ns $slack"
    }
  }
}
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
  > $build/place_setup.txt
set setup_report [read [open $build/place_setup.txt]]
# Spare flops keep their clock tied low until a metal-only change takes one into use, so a warning that lists
# only their clock pins is expected and not counted.
set unconstrained 0
foreach warning [lrange [split [regsub -all -line {^Warning} $setup_report "\x01Warning"] "\x01"] 1 end] {
  set pins [lrange [split [string trim $warning] "\n"] 1 end]
  set spare_clocks [lsearch -all -regexp $pins {^\s*spare_\d+_\d+_flop_\d+/CLK$}]
  if {[llength $pins] == 0 || [llength $spare_clocks] != [llength $pins]} { incr unconstrained }
}
foreach {figure command} {
  setup_slack_ns {report_worst_slack -max -digits 3}
  tns_ns {report_tns -digits 3}
  hold_slack_ns {report_worst_slack -min -digits 3}
} {
  with_output_to_variable text $command
  puts "figure $figure [lindex $text end]"
}
puts "figure setup_check_warnings $unconstrained"
puts "figure unmatched_constraints $::unmatched"

# PLACEMENT
set block [ord::get_db_block]
set core [$block getCoreArea]
set cell_area 0
set macro_area 0
set cells 0
set unplaced 0
set unconnected_supply 0
set illegal_macros 0
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match PAD* [$master getType]] || [string match COVER* [$master getType]]} continue
  if {![$inst isPlaced]} { incr unplaced }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected_supply }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      incr illegal_macros
      puts "macro outside the core: [$inst getName]"
    }
    foreach other $macro_boxes {
      lassign $other name x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        incr illegal_macros
        puts "macros overlap: [$inst getName] $name"
      }
    }
    lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts "figure cells $cells"
puts "figure cell_area_um2 [format %.0f [expr {$cell_area / $dbu / $dbu}]]"
puts "figure utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
puts "figure unplaced $unplaced"
puts "figure unconnected_supply_pins $unconnected_supply"
puts "figure illegal_macros $illegal_macros"
set placement_faults [catch {check_placement -verbose} message]
puts "figure placement_faults $placement_faults"

# CONGESTION
# Global route of the placement as an estimate, the DEF stays unrouted
source $::env(BALLARAT_FLOW_DIR)/tracks.tcl
source $::env(BALLARAT_FLOW_DIR)/fastroute.tcl
with_output_to_variable text {global_route -congestion_report_file $build/place_congestion.rpt -verbose}
if {[regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+ /\s+\d+ /\s+(\d+)} $text -> overflow]} {
  puts "figure global_route_overflow $overflow"
}

# GRID
# Every supply net in one piece that reaches every cell's supply pins.
set grid_faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} grid_message]} {
    incr grid_faults
    puts "grid: $net $grid_message"
  }
}
puts "figure grid_faults $grid_faults"
if {$unconstrained || $::unmatched || $unplaced || $unconnected_supply || $illegal_macros || $placement_faults
    || $grid_faults} {
  puts "placement or constraints fail: $message"
  exit 1
}
