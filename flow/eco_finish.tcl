set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(BALLARAT_BUILD)
set macros {
  RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
}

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
read_db $::env(FINISH_INPUT)
read_sdc $::env(ECO_SDC)

# FINAL DEF AND NETLIST
# Written before extraction, which drops the router's patches from the database. The shift mode's pass only
# reports.
set mode $::env(ECO_MODE)
if {$mode eq "func"} {
  global_connect
  write_db $out/final.odb
  write_def $out/final.def
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 bondpad_70x70} $out/final.v
}

# ROUTED TIMING
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(BALLARAT_FLOW_DIR)/extraction.tcl
set prefix [expr {$mode eq "func" ? "$out/final" : "$out/shift_report"}]
extract_corners $prefix
source $::env(BALLARAT_FLOW_DIR)/stage_report.tcl
stage_report routed_$mode
if {$mode ne "func"} {
  foreach scene {slow fast} { file delete ${prefix}_$scene.spef }
  file delete $prefix.spef
  exit
}
set file [open $out/routed_func_timing.txt a]
with_output_to_variable text {check_antennas}
if {[regexp {Found (\d+) net violations} $text -> nets]} { puts $file "figure antenna_nets $nets" }
with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $file "figure electrical_violations [regexp -all -line {\(VIOLATED\)} $text]"
close $file
set file [open $out/electrical.txt w]
puts $file $text
close $file

# FILLERS OF THE START
# Each filler of the start that is not in its place at the end is listed.
set file [open $::env(ECO_START_FILLERS)]
set missing [open $out/fillers_removed.txt w]
set removed 0
set block [ord::get_db_block]
while {[gets $file line] >= 0} {
  lassign $line name master x y
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master && [lindex [$inst getLocation] 0] == $x
      && [lindex [$inst getLocation] 1] == $y} continue
  puts $missing "$name $master [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  incr removed
}
close $file
close $missing
set file [open $out/routed_func_timing.txt a]
puts $file "figure start_fillers_removed $removed"
close $file
