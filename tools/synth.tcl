lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set macros {
  RM_IHPSG13_1P_2048x64_c2_bm_bist
  RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The slow corner sets the units, and the SRAM views come last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $io/lef/sg13g2_io.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}

# CELLS
# Pads are placed by hand only, never chosen as buffers. Scan flops are swapped in after the floorplan.
# The platform's list of cells it never uses is repeated here.
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl*}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# REGISTERS
# Registers keep their names and polarity, so equivalence and sign-off pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top ballarat {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated pads and clock gates stay, also where their enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
# The revision cells stay in pairs, the unused half too, and synthesis does not fold their values into the read
# logic.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]

synthesize -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
