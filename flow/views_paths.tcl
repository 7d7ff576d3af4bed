# Slack of each port path at one corner, printed as "figure LABEL_NAME SLACK" and returned by NAME.
proc report_port_slacks {label corner} {
  set slacks {}
  foreach {side direction port} {
    setup to mic_sdout
    hold to mic_sdout
    setup to spi_miso
    setup from spi_mosi
    hold from spi_mosi
    setup from mic_sdin
    hold from mic_sdin
  } {
    set delay [dict get {setup max hold min} $side]
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -$direction [get_ports $port]] 0]
    if {$path eq ""} { error "no $side path $direction $port at $corner" }
    set name ${corner}_${side}_slack_${direction}_${port}_ns
    dict set slacks $name [format %.3f [get_property $path slack]]
    puts "figure ${label}_$name [dict get $slacks $name]"
  }
  return $slacks
}

# Worst slack at one corner by the clock of the endpoint, as a dict.
proc worst_slacks_by_clock {corner delay} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    set slack [format %.3f [get_property $path slack]]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} { dict set slacks $name $slack }
  }
  return $slacks
}
