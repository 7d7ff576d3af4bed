proc fail {text} {
  puts "miso_pads: FAIL $text"
  flush stdout
  exit 1
}

# SETTINGS
set board_pf 10.0
set limit_ns 12.0
set corner $::env(MISO_PADS_CORNER)
set pads $::env(MISO_PADS)
set scratch $::env(MISO_PADS_SCRATCH)
set sdc $::env(SCRIPTS_SDC)
if {![file readable $sdc]} { fail "missing SDC $sdc" }
sta::set_thread_count 1

proc read_text {path} {
  if {![file readable $path]} { fail "cannot read $path" }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# The body of the group whose opening brace is the first one at or after index start.
proc group_body {text start} {
  set open [string first "\{" $text $start]
  if {$open < 0} { return "" }
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} { return [string range $text [expr {$open + 1}] [expr {$index - 1}]] }
      }
    }
  }
  return ""
}

# LIBERTY OF THE PAD PIN
# Pin capacitance (the largest that late timing takes, ranges included), max_capacitance and the last load
# index of the delay and transition tables on the pad pin, in pF. A table without an index takes its template's.
proc pad_pin_facts {liberty cell} {
  set text [read_text $liberty]
  if {![regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)} $text -> unit_scale unit_name]} {
    fail "$liberty has no capacitive_load_unit"
  }
  switch -- [string tolower $unit_name] {
    pf { set to_pf $unit_scale }
    ff { set to_pf [expr {$unit_scale / 1000.0}] }
    default { fail "$liberty gives capacitance in $unit_name" }
  }

  set templates {}
  foreach {all name body} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^\{\}]*)\}} $text] {
    set axis ""
    foreach number {1 2 3} {
      if {[regexp "variable_$number\\s*:\\s*total_output_net_capacitance" $body]} { set axis $number }
    }
    set index ""
    if {$axis ne ""} { regexp "index_$axis\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> index }
    dict set templates $name [list $axis $index]
  }

  if {![regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text found]} { fail "$cell is not in $liberty" }
  set cell_body [group_body $text [lindex $found 1]]
  if {![regexp -indices {pin\s*\(\s*"?pad"?\s*\)} $cell_body found]} { fail "$cell has no pad pin in $liberty" }
  set pin_body [group_body $cell_body [lindex $found 1]]

  set pin_pf 0.0
  foreach {all value} [regexp -all -inline {(?:^|\s)(?:rise_|fall_)?capacitance\s*:\s*([0-9.eE+-]+)} $pin_body] {
    set pin_pf [expr {max($pin_pf, $value * $to_pf)}]
  }
  set range {(?:rise|fall)_capacitance_range\s*\(\s*[0-9.eE+-]+\s*,\s*([0-9.eE+-]+)\s*\)}
  foreach {all value} [regexp -all -inline $range $pin_body] {
    set pin_pf [expr {max($pin_pf, $value * $to_pf)}]
  }
  set max_pf ""
  if {[regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $pin_body -> value]} { set max_pf [expr {$value * $to_pf}] }

  set end_pf ""
  set tables {(?:cell_rise|cell_fall|rise_transition|fall_transition)\s*\(\s*(\w+)\s*\)\s*\{([^\{\}]*)\}}
  foreach {all template body} [regexp -all -inline $tables $pin_body] {
    if {![dict exists $templates $template]} { fail "$cell: table template $template not found in $liberty" }
    lassign [dict get $templates $template] axis index
    if {$axis eq ""} { fail "$cell: template $template has no load axis" }
    regexp "index_$axis\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> index
    set last [lindex [split $index ,] end]
    if {![string is double -strict [string trim $last]]} { fail "$cell: unread load index in $template" }
    set last [expr {[string trim $last] * $to_pf}]
    if {$end_pf eq "" || $last < $end_pf} { set end_pf $last }
  }
  if {$end_pf eq ""} { fail "$cell: no delay or transition table on the pad pin in $liberty" }
  return [list $pin_pf $max_pf $end_pf]
}

# VIEWS
set io_liberty ""
foreach liberty $::env(SCRIPTS_LIBERTY) {
  if {![file readable $liberty]} { fail "missing Liberty $liberty" }
  read_liberty $liberty
  if {[string match *sg13g2_io_* [file tail $liberty]]} { set io_liberty $liberty }
}
if {$io_liberty eq ""} { fail "no pad Liberty among SCRIPTS_LIBERTY" }

# NETLIST
# replace_cell takes only a cell with the same pins in the same order, and the InOut pads add p2c, so the
# netlist is read with the first candidate already in place of the MISO pad.
set netlist $::env(SCRIPTS_NETLIST)
set text [read_text $netlist]
set pattern {(\n\s*)(\S+)(\s+u_pad_spi_miso\s*\()}
if {[regexp -all $pattern $text] != 1} { fail "$netlist has no single instance u_pad_spi_miso" }
regexp $pattern $text -> indent master rest
set first [lindex $pads 0]
if {$master ni $pads} {
  file mkdir $scratch
  set netlist [file join $scratch netlist_$first.v]
  set channel [open $netlist w]
  puts -nonewline $channel [regsub $pattern $text "\\1$first\\3"]
  close $channel
}
unset text
if {[catch {read_verilog $netlist} message]} { fail $message }
if {[catch {link_design ballarat} message]} { fail "the netlist does not link: $message" }

# PARASITICS
set spef $::env(SCRIPTS_SPEF)
if {![file readable $spef]} { fail "missing parasitics $spef" }
read_spef $spef
puts "miso_pads: $corner, netlist $::env(SCRIPTS_NETLIST), parasitics $spef, pads from $io_liberty"

set pad_pin [get_pins u_pad_spi_miso/pad]
set pad_net [get_nets -of_objects $pad_pin]
proc use_pad {pad} {
  if {![replace_cell u_pad_spi_miso $pad]} { fail "cannot put $pad in place of u_pad_spi_miso" }
}

# ENABLE
# Timed as the MISO enable time script times it, from the fall of spi_cs_n at the board driver through the
# pad's c2p_en into the board load, with 5% late derate. The SDC cuts this path, so it is taken first.
set_timing_derate -late 1.05
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports spi_cs_n]
set_load $board_pf [get_ports spi_miso]
set enable_pin [get_pins u_pad_spi_miso/c2p_en]
set_max_delay $limit_ns -fall_from [get_ports spi_cs_n] -through $enable_pin -to [get_ports spi_miso]

foreach pad $pads {
  use_pad $pad
  set paths [find_timing_paths -path_delay max -fall_from [get_ports spi_cs_n] -through $enable_pin \
    -to [get_ports spi_miso] -group_path_count 1]
  if {[llength $paths] == 0} { fail "$pad: no path from spi_cs_n through c2p_en to spi_miso" }
  dict set enable_ns $pad [expr {$limit_ns - [get_property [lindex $paths 0] slack]}]
  dict set total_pf $pad [expr {[$pad_net capacitance [sta::cmd_scene] max] * 1e12}]
  puts "miso_pads: $pad enable path"
  report_checks -path_delay max -fall_from [get_ports spi_cs_n] -through $enable_pin -to [get_ports spi_miso] \
    -fields {slew cap} -digits 3
}

# DATA
# The functional SDC as the sign-off reads it, with the built tree's propagated clocks. MISO leaves on the
# falling edge of spi_sclk, so the data time counts from that edge.
set ::clock_tree_built 1
source $sdc
set sclk [get_clocks spi_sclk]
set falling_ns [expr {[lindex [$sclk waveform] 1] * 1e9}]
set data_pin [get_pins u_pad_spi_miso/c2p]

foreach pad $pads {
  use_pad $pad
  set paths [find_timing_paths -path_delay max -fall_from $sclk -through $data_pin -to [get_ports spi_miso] \
    -group_path_count 1]
  if {[llength $paths] == 0} { fail "$pad: no path from the falling edge of spi_sclk through c2p to spi_miso" }
  set end [lindex $paths 0]
  dict set slack_ns $pad [get_property $end slack]
  dict set data_ns $pad [expr {[$end data_arrival_time] * 1e9 - $falling_ns}]
  puts "miso_pads: $pad data path"
  report_checks -path_delay max -fall_from $sclk -through $data_pin -to [get_ports spi_miso] \
    -fields {slew cap} -digits 3
}

# TABLE
# The sign-off holds a pad pin under the board load to its tables' range, so the last load index is the
# bar. Past it the timer extends the tables' last two points.
set format "table: %-16s %-24s %7s %8s %7s %7s %8s %8s %10s %12s  %s"
puts [format $format corner pad pin_pF total_pF end_pF max_pF data_ns slack_ns enable_ns extrapolated capacitance]
foreach pad $pads {
  lassign [pad_pin_facts $io_liberty $pad] pin_pf max_pf end_pf
  set total [dict get $total_pf $pad]
  set over [expr {$total > $end_pf}]
  set verdict [expr {$over ? "over the table end by [format %.3f [expr {$total - $end_pf}]] pF" : "within the table"}]
  if {$max_pf ne ""} {
    append verdict [expr {$total > $max_pf ? ", over max_capacitance" : ", within max_capacitance"}]
    set max_pf [format %.3f $max_pf]
  } else {
    set max_pf none
  }
  puts [format $format $corner $pad [format %.3f $pin_pf] [format %.3f $total] [format %.3f $end_pf] $max_pf \
    [format %.3f [dict get $data_ns $pad]] [format %.3f [dict get $slack_ns $pad]] \
    [format %.3f [dict get $enable_ns $pad]] [expr {$over ? "yes" : "no"}] $verdict]
}

# PUSH-PULL PADS
# Their Liberty alone for comparison. They cannot release the shared MISO line, so they are not timed.
if {[info exists ::env(MISO_PADS_PUSH_PULL)]} {
  set format "liberty: %-16s %-24s %7s %14s %7s %7s"
  puts [format $format corner pad pin_pF board_pin_pF end_pF max_pF]
  foreach pad $::env(MISO_PADS_PUSH_PULL) {
    lassign [pad_pin_facts $io_liberty $pad] pin_pf max_pf end_pf
    if {$max_pf ne ""} { set max_pf [format %.3f $max_pf] } else { set max_pf none }
    puts [format $format $corner $pad [format %.3f $pin_pf] [format %.3f [expr {$board_pf + $pin_pf}]] \
      [format %.3f $end_pf] $max_pf]
  }
}
