set limit_ns 12.0
set load_pf 10.0

foreach liberty $::env(SCRIPTS_LIBERTY) {
  read_liberty $liberty
}
if {[catch {read_verilog $::env(SCRIPTS_NETLIST)} message]} {
  puts "miso_enable_time: FAIL $message"
  flush stdout
  exit 1
}
if {[catch {link_design ballarat} message] || [get_cells -quiet u_pad_spi_miso] eq ""} {
  puts "miso_enable_time: FAIL the netlist does not link, or has no spi_miso pad"
  flush stdout
  exit 1
}
if {[info exists ::env(SCRIPTS_SPEF)] && $::env(SCRIPTS_SPEF) ne ""} {
  read_spef $::env(SCRIPTS_SPEF)
  puts "miso_enable_time: parasitics from $::env(SCRIPTS_SPEF)"
} else {
  puts "miso_enable_time: no parasitics, wires counted as ideal"
}

# OCV AND BOARD
set_timing_derate -late 1.05
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports spi_cs_n]
set_load $load_pf [get_ports spi_miso]

# The SDC cuts the enable path, so it is timed here alone, through the pad's c2p_en pin, as a path delay.
set enable_pin [get_pins u_pad_spi_miso/c2p_en]
set_max_delay $limit_ns -fall_from [get_ports spi_cs_n] -through $enable_pin -to [get_ports spi_miso]
set paths [find_timing_paths -path_delay max -fall_from [get_ports spi_cs_n] -through $enable_pin \
  -to [get_ports spi_miso] -group_path_count 1]
if {[llength $paths] == 0} {
  puts "miso_enable_time: FAIL no path from spi_cs_n through u_pad_spi_miso/c2p_en to spi_miso"
  flush stdout
  exit 1
}
# A later report frees the path objects, so the slack is read first.
set arrival [expr {$limit_ns - [get_property [lindex $paths 0] slack]}]
report_checks -path_delay max -fall_from [get_ports spi_cs_n] -through $enable_pin -to [get_ports spi_miso] \
  -fields {slew cap fanout} -digits 3
puts "figure miso_enable_ns [format %.3f $arrival]"
if {$arrival > $limit_ns} {
  puts "miso_enable_time: FAIL [format %.3f $arrival] ns from the fall of spi_cs_n to the enable of spi_miso into $load_pf pF, limit $limit_ns ns"
  flush stdout
  exit 1
}
puts "miso_enable_time: PASS [format %.3f $arrival] ns from the fall of spi_cs_n to the enable of spi_miso into $load_pf pF, limit $limit_ns ns"
