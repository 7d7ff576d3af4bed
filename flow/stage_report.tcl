proc stage_report {stage} {
  set build $::env(BALLARAT_BUILD)
  file mkdir $build
  set out [open $build/${stage}_timing.txt w]
  set paths $build/${stage}_paths.txt
  close [open $paths w]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    foreach {side delay} {setup max hold min} {
      with_output_to_variable text {report_checks -path_delay $delay -scene $scene -format slack_only -digits 3}
      set worst INF
      foreach line [split $text "\n"] {
        if {[regexp {^(\S.*\S)\s+(-?[0-9.]+|INF)$} $line -> group slack] && $group ne "Group"} {
          puts $out "figure ${scene}_${side}_slack_[string map {" " _} $group]_ns $slack"
          if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} { set worst $slack }
        }
      }
      puts $out "figure ${scene}_${side}_slack_ns $worst"
      with_output_to_variable text {report_checks -path_delay $delay -scene $scene -group_path_count 5 \
        -format full_clock_expanded -digits 3}
      set file [open $paths a]
      puts $file "# $scene $side\n$text"
      close $file
    }
    with_output_to_variable text {report_clock_latency -scene $scene -clock clk}
    if {[regexp {rise -> rise.*?\n\s+(-?[0-9.]+)\s+(-?[0-9.]+) latency\n\s+(-?[0-9.]+) skew} $text -> early late skew]} {
      puts $out "figure ${scene}_clk_latency_min_ns $early"
      puts $out "figure ${scene}_clk_latency_max_ns $late"
      puts $out "figure ${scene}_clk_skew_ns $skew"
    }
  }

  with_output_to_variable text {report_tns -digits 3}
  puts $out "figure setup_tns_ns [lindex $text end]"

  # AREA
  set block [ord::get_db_block]
  set area 0
  set macro_area 0
  set cells 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
      continue
    }
    if {[string match PAD* [$master getType]] || [string match COVER* [$master getType]]
        || [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    incr cells
    if {[string match sg13g2_buf* $name] || [string match sg13g2_inv* $name]} { incr buffers }
  }
  set dbu [$block getDbUnitsPerMicron]
  puts $out "figure cells $cells"
  puts $out "figure buffers_and_inverters $buffers"
  puts $out "figure cell_area_um2 [format %.0f [expr {$area / $dbu / $dbu}]]"
  set core [$block getCoreArea]
  puts $out "figure utilization_pct [format %.1f [expr {100.0 * ($area + $macro_area) / ([$core dx] * double([$core dy]))}]]"
  close $out
}
