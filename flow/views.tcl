set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views $::env(VIEWS_DIR)
set corners $::env(VIEW_CORNERS)
set macros {
  RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
}

# LIBERTY
# Cells, pads, SRAMs and bond pads. The kit has its SRAMs' fast view at -55 C only, which stands in at -40 C.
set corner_libraries {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_libraries $corner] cells pads memories
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $kit/sg13g2_io/lib/$pads.lib
  foreach macro $macros { read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$memories.lib }
  read_liberty -corner $corner $::env(BALLARAT_FLOW_DIR)/views/bondpad_70x70.lib
}

# DATABASE AND PARASITICS
read_db $::env(ORFS_RESULTS)/6_final.odb

# The SDC's set_load is timed wrongly until the SPEF is read again, so this runs before and after read_sdc.
proc read_corner_parasitics {} {
  foreach corner $::corners { read_spef -corner $corner $::views/ballarat_$corner.spef }
}
read_corner_parasitics
