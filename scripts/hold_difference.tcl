set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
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
  read_liberty -corner $corner $::env(HOLD_DIFFERENCE_BONDPAD_LIB)
}

# LAYOUT
# A flow stage's database with its own estimate, or the final DEF with the sign-off's SPEF of each corner.
set layout $::env(HOLD_DIFFERENCE_LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
  read_def $layout
} else {
  read_db $layout
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_DIFFERENCE_SDC)
source $platform/setRC.tcl
set parasitics $::env(HOLD_DIFFERENCE_PARASITICS)
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} else {
  foreach {corner spef} $parasitics {
    if {![file exists $spef]} { error "hold_difference: no SPEF $spef" }
    read_spef -corner $corner $spef
  }
}

# ENDPOINTS
# Every hold endpoint under the bound, with its worst slack over both corners.
set out [open $::env(HOLD_DIFFERENCE_OUT) w]
set count 0
foreach path [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(HOLD_DIFFERENCE_BOUND) -sort_by_slack] {
  puts $out "[get_full_name [$path pin]] [format %.4f [get_property $path slack]]"
  incr count
}
close $out
if {$count == 0} { error "hold_difference: no hold endpoint under $::env(HOLD_DIFFERENCE_BOUND) ns" }
puts "hold_difference: $count endpoints written to $::env(HOLD_DIFFERENCE_OUT)"
