set block [ord::get_db_block]
set delay_cells {}

# DELAY CELLS FOR SHIFT-MODE HOLD
# Shift mode clocks the registers behind these pads from the long clk tree, and up to routing hold is
# repaired in the functional mode only, so each input gets two delay cells behind its pad, kept from the
# repair. Two of the longest take 1.1 ns at the slow corner. Chip select's second cell is the shortest, about
# 0.35 ns less, because its crossing into clk is bounded by one clk period. Two long cells left that bound
# 0.63 ns at sign-off, with 0.51 ns of shift-mode hold to spare at the slow corner (run 021).
foreach {port cells} {
  scan_in[0] {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1} scan_in[1] {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
  ref_sdin {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1} ref_lrclk {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
  spi_mosi {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1} spi_cs_n {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
} {
  set pad {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set pad [$iterm getInst] }
  }
  set net [[$pad findITerm p2c] getNet]
  set name [string map {[ _ ] {}} $port]
  foreach index {0 1} cell $cells {
    lappend delay_cells [insert_buffer -buffer_cell $cell -net [$net getName] \
      -buffer_name port_delay_${name}_$index -net_name port_delay_${name}_$index]
  }
}
foreach cell $delay_cells { set_dont_touch $cell }
