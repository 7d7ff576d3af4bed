# Shift mode clocks every register from clk, whose tree is far longer than the bit clocks' trees, so the
# inputs that reach registers straight from their pads miss hold there (scan_in by 0.44 ns at the slow
# corner, spi_mosi by 0.08 ns, and spi_cs_n by 0.79 ns once its synchronizer stands beside its pad). The
# flow repairs only the functional mode, so each such input gets two delay cells behind its pad, kept from
# the repair. Their 1.1 ns (slow corner) costs nothing against budgets of 10 ns or more, and leaves chip
# select 2.0 ns less about 1.2 ns of its crossing bound.
set block [ord::get_db_block]
set delay_cells {}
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
