set block [ord::get_db_block]
set delay_cells {}

# DELAY CELLS FOR SHIFT-MODE HOLD
# Shift mode clocks the registers behind these pads from the long clk tree, and up to routing hold is
# repaired in the functional mode only, so each input gets two delay cells behind its pad, kept from the
# repair. They take 1.1 ns at the slow corner, about 1.2 ns of the 2.0 ns that chip select had on its
# crossing bound in run 015.
foreach port {scan_in[0] scan_in[1] ref_sdin ref_lrclk spi_mosi spi_cs_n} {
  set pad {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set pad [$iterm getInst] }
  }
  set net [[$pad findITerm p2c] getNet]
  set name [string map {[ _ ] {}} $port]
  for {set index 0} {$index < 2} {incr index} {
    lappend delay_cells [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [$net getName] \
      -buffer_name port_delay_${name}_$index -net_name port_delay_${name}_$index]
  }
}
foreach cell $delay_cells { set_dont_touch $cell }
