set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
}

proc fail {text} {
  puts "macro_budget: FAIL $text"
  flush stdout
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

# INPUTS
set layout [setting SCRIPTS_LAYOUT]
set spef [setting SCRIPTS_SPEF]
set sdc [setting SCRIPTS_SDC]
set corner [setting SCRIPTS_CORNER]
set mode [setting SCRIPTS_MODE]
set table_file [setting SCRIPTS_TABLE]
set report_file [setting SCRIPTS_REPORT]
file delete -force $table_file $report_file
foreach file [list $layout $spef $sdc] {
  if {![file exists $file]} { fail "missing $file" }
}

# Memory wrappers and their kinds. SCRIPTS_MACROS replaces the list.
set wrappers {
  u_core.u_lane_cluster_0.g_lane_0.u_taps_m0_even tap
  u_core.u_lane_cluster_0.g_lane_0.u_taps_m0_odd tap
  u_core.u_lane_cluster_0.g_lane_0.u_taps_m1_even tap
  u_core.u_lane_cluster_0.g_lane_0.u_taps_m1_odd tap
  u_core.u_lane_cluster_1.g_lane_1.u_taps_m2_even tap
  u_core.u_lane_cluster_1.g_lane_1.u_taps_m2_odd tap
  u_core.u_lane_cluster_1.g_lane_1.u_taps_m3_even tap
  u_core.u_lane_cluster_1.g_lane_1.u_taps_m3_odd tap
  u_core.u_hop_sequencer.u_history history
  u_core.u_ref_resampler.u_coef coefficients
  u_core.u_filterbank.u_window window
  u_core.u_hop_sequencer.u_frames frames
}
if {[info exists ::env(SCRIPTS_MACROS)] && $::env(SCRIPTS_MACROS) ne ""} { set wrappers $::env(SCRIPTS_MACROS) }

# VIEWS
# The sign-off's copy of the 2048x64 model differs from the kit's only in the unit of one capacitance limit.
set views {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} { fail "unknown corner $corner, not one of [dict keys $views]" }
lassign [dict get $views $corner] cell_view pad_view memory_view
read_liberty $platform/lib/$cell_view.lib
read_liberty $kit/sg13g2_io/lib/$pad_view.lib
foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_$memory_view.lib }
read_liberty flow/views/bondpad_70x70.lib
if {[file extension $layout] eq ".odb"} {
  if {[catch {read_db $layout} message]} { fail "read_db $layout: $message" }
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
  read_def $layout
}
set block [ord::get_db_block]

# ROUTED LAYOUT
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} { fail "$layout has no routed wires" }

# PARASITICS
# A warning of read_spef is a net or pin that the file names and the layout lacks, except its count of nets
# without parasitics, which the drivers' check below covers.
set header [open $spef]
set design {}
for {set line 0} {$line < 40 && [gets $header text] >= 0} {incr line} {
  regexp {^\*DESIGN\s+"([^"]*)"} $text -> design
}
close $header
if {$design ne [$block getName]} { fail "SPEF $spef is for design '$design', the layout is [$block getName]" }

proc read_parasitics {spef} {
  sta::redirect_string_begin
  set status [catch {read_spef $spef} message]
  set text [sta::redirect_string_end]
  if {$status} { fail "read_spef $spef: $message" }
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $text]
  set warnings [lsearch -all -inline -not $warnings {*STA-3366*}]
  if {[llength $warnings] > 0} {
    fail "$spef does not annotate the layout ([llength $warnings] warnings): [lindex $warnings 0]"
  }
}

# CONSTRAINTS
# As the sign-off reads them: SPEF, SDC with the tree built, SPEF again, propagated clocks, on-chip variation.
set ::clock_tree_built 1
read_parasitics $spef
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics $spef

# Pads and ports may have no parasitics, since their nets end on the bond pads.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {![$master isPad] && ![$master isCover]} { fail "driver $name has no parasitics in $spef" }
}

# MACRO PORTS
# Each port of each macro: clock pin, the inputs that switch (tied pins, BIST and delay trim left out) by
# class, and the read data outputs.
proc switching {pin} { expr {[sta::pin_sim_logic_value $pin] ni {0 1}} }

set ports {}
foreach {wrapper kind} $wrappers {
  set inst [$block findInst $wrapper.u_macro]
  if {$inst eq "NULL"} { fail "no macro instance $wrapper.u_macro in $layout" }
  set master [$inst getMaster]
  if {![$master isBlock]} { fail "$wrapper.u_macro is a [$master getName], not a macro" }
  set letters [expr {[$master findMTerm B_CLK] eq "NULL" ? {A} : {A B}}]
  foreach letter $letters {
    set label [expr {[llength $letters] > 1 ? "${kind}_[string tolower $letter]" : $kind}]
    set port [dict create wrapper $wrapper kind $kind label $label master [$master getName] letter $letter \
      clock [get_pins $wrapper.u_macro/${letter}_CLK] inputs {} outputs {} classes {}]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![string match ${letter}_* $name] || [string match *BIST* $name] || [string match *_DLY $name]
          || [string match *_CLK $name] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins $wrapper.u_macro/$name]
      if {[string match *_DOUT* $name]} {
        dict lappend port outputs $pin
        continue
      }
      if {![switching $pin]} continue
      dict lappend port inputs $pin
      switch -glob $name {
        *_DIN* { set class data }
        *_ADDR* { set class address }
        *_BM* { set class mask }
        default { set class control }
      }
      dict set port classes [get_full_name $pin] $class
    }
    if {[llength [dict get $port inputs]] == 0} {
      fail "$wrapper.u_macro has no switching $letter inputs in mode $mode"
    }
    if {[llength [dict get $port outputs]] == 0} { fail "$wrapper.u_macro has no connected ${letter}_DOUT pins" }
    lappend ports $port
  }
}

# REPORT PARSING
# One path report in full with clock paths expanded, cut into its parts. A line that is missing fails.
proc number {text} { expr {[string is double -strict $text] ? $text : ""} }

proc parse_path {text check} {
  set state header
  set launch {}
  set capture {}
  foreach line [split $text \n] {
    regexp {^Startpoint: (\S+)} $line -> start
    regexp {^Endpoint: (\S+)} $line -> end
    set words [regexp -all -inline {\S+} $line]
    set edge [lsearch -regexp $words {^[\^v]$}]
    if {$edge >= 2 && [number [lindex $words $edge-1]] ne "" && [number [lindex $words $edge-2]] ne ""} {
      set point [list [lindex $words $edge+1] [lindex $words $edge-1] [string trim [lindex $words $edge+2] ()]]
      if {$state eq "launch"} { lappend launch $point }
      if {$state eq "capture"} { lappend capture $point }
      continue
    }
    set values {}
    set label {}
    foreach word $words {
      if {$label eq {} && [number $word] ne ""} { lappend values $word } else { lappend label $word }
    }
    set label [join $label]
    if {[regexp {^clock \S+ \((rise|fall) edge\)$} $label]} {
      if {$state eq "header"} {
        set launch_edge [lindex $values end]
        set state launch
      } elseif {$state eq "between"} {
        set capture_edge [lindex $values end]
        set state capture
      }
    } elseif {$label eq "data arrival time" && $state eq "launch"} {
      set arrival [lindex $values end]
      set state between
    } elseif {$state eq "capture"} {
      switch -- $label {
        "clock uncertainty" { set uncertainty [lindex $values 0] }
        "clock reconvergence pessimism" { set pessimism [lindex $values 0] }
        "library hold time" - "library setup time" { set library [lindex $values 0] }
        "data required time" {
          set required [lindex $values end]
          set state summary
        }
      }
    } elseif {$state eq "summary" && [string match "slack *" $label]} {
      set slack [lindex $values end]
    }
  }
  set check_label [expr {$check eq "hold" ? "library hold time" : "library setup time"}]
  foreach {variable section} [list start Startpoint end Endpoint launch_edge "launch clock edge" \
      arrival "data arrival time" capture_edge "capture clock edge" uncertainty "clock uncertainty" \
      pessimism "clock reconvergence pessimism" \
      library $check_label required "data required time" slack slack] {
    if {![info exists $variable]} { return -code error "no $section line" }
  }

  # The launch clock path ends at the startpoint's clock pin, and the next point is its output.
  set clock_at -1
  for {set at 0} {$at < [llength $launch]} {incr at} {
    if {[string first $start/ [lindex $launch $at 0]] == 0} {
      set clock_at $at
      break
    }
  }
  if {$clock_at < 0 || $clock_at + 1 >= [llength $launch]} { return -code error "no clock pin and output of $start" }
  set sink [lindex $capture end]
  if {[string first $end/ [lindex $sink 0]] != 0} { return -code error "the capture clock path does not end at $end" }
  set launch_clock [lindex $launch $clock_at 1]
  set output [lindex $launch $clock_at+1 1]
  set capture_clock [lindex $sink 1]

  # Requirement, uncertainty and pessimism credit as positive figures
  set credit [expr {$check eq "hold" ? -$pessimism : $pessimism}]
  set requirement [expr {$check eq "hold" ? $library : -$library}]
  set path [dict create start $start end $end \
    clock_pin [lindex $launch $clock_at 0] start_pin [lindex $launch $clock_at+1 0] end_pin [lindex $launch end 0] \
    period [expr {$capture_edge - $launch_edge}] \
    launch_clock [expr {$launch_clock - $launch_edge}] \
    clock_to_output [expr {$output - $launch_clock}] \
    data [expr {$arrival - $output}] \
    capture_clock [expr {$capture_clock - $capture_edge}] \
    library $requirement uncertainty [expr {abs($uncertainty)}] crpr $credit slack $slack \
    launch_points [lrange $launch 0 $clock_at] capture_points $capture]
  if {$check eq "hold"} {
    set sum [expr {$arrival - ($capture_clock + abs($uncertainty) - $credit + $requirement)}]
  } else {
    set sum [expr {$capture_clock - abs($uncertainty) + $credit - $requirement - $arrival}]
  }
  if {abs($sum - $slack) > 0.002} { return -code error "its parts give [format %.4f $sum], its slack is $slack" }
  return $path
}

# A path end as report_checks arguments that select exactly that path
proc path_arguments {end} {
  set arguments {}
  foreach point [$end points] { lappend arguments -through [$point pin] }
  lset arguments end-1 [expr {[$end end_transition] eq "^" ? "-rise_to" : "-fall_to"}]
  return $arguments
}

proc report_path {arguments check title} {
  set delay [expr {$check eq "hold" ? "min" : "max"}]
  with_output_to_variable text {
    report_checks {*}$arguments -path_delay $delay -format full_clock_expanded -digits 4 -fields {slew cap fanout}
  }
  if {[catch {parse_path $text $check} path]} { fail "report of $title ($check): $path" }
  dict set path text $text
  return $path
}

proc worst_end {ends title} {
  if {[llength $ends] == 0} { fail "no path for $title" }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$worst slack]} { set worst $end }
  }
  return $worst
}

proc ns {seconds} { expr {$seconds * 1e9} }

# The clock pin and output of a path's startpoint, from its pins
proc launch_pins {end} {
  set first [[lindex [$end points] 0] pin]
  set pins [[$end path] pins]
  set at [lsearch -exact $pins $first]
  list [lindex $pins $at+1] $first
}

# NAMED PATHS
# Per kind, the worst hold and setup path into the data, address and mask pins and out of the read data pins.
set named {}
foreach port $ports {
  set label [dict get $port label]
  set into {}
  foreach pin [dict get $port inputs] {
    if {[dict get $port classes [get_full_name $pin]] ne "control"} { lappend into $pin }
  }
  dict lappend named ${label}_write {*}$into
  dict lappend named ${label}_read {*}[dict get $port outputs]
}
set paths {}
dict for {name pins} $named {
  set direction [expr {[string match *_write $name] ? "-to" : "-through"}]
  if {[llength $pins] == 0} { fail "no switching pins for $name" }
  foreach {check delay} {hold min setup max} {
    set end [worst_end [find_timing_paths $direction $pins -path_delay $delay -group_path_count 1] "$name $check"]
    set arguments [path_arguments $end]
    set path [report_path $arguments $check "$name"]
    dict set path name $name
    dict set path check $check
    dict set path arguments $arguments
    lappend paths $path
  }
}

# MACRO PORTS: STATIONS, CONTROL SLACK, BINDING INPUT
# Stations are the registers in the fan-in of a port's switching inputs. The binding input is the one whose
# library hold less its launching clock-to-output is largest.
for {set index 0} {$index < [llength $ports]} {incr index} {
  set port [lindex $ports $index]
  set title "[dict get $port wrapper] [dict get $port letter]"
  set inputs [dict get $port inputs]

  set stations {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[$pin is_top_level_port] || ![get_property $pin is_register_clock]} continue
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend stations $pin
  }
  if {[llength $stations] == 0} { fail "no station registers in the fan-in of $title" }
  set earliest [lindex $stations 0]
  set station_early {}
  set station_late {}
  foreach pin $stations {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$station_early eq {} || $early < $station_early} {
      set station_early $early
      set earliest $pin
    }
    if {$station_late eq {} || $late > $station_late} { set station_late $late }
  }
  dict set port stations $stations
  dict set port earliest $earliest
  dict set port station_early $station_early
  dict set port station_late $station_late
  dict set port clock_early [get_property [dict get $port clock] arrival_min_rise]
  dict set port clock_late [get_property [dict get $port clock] arrival_max_rise]

  foreach control {MEN WEN REN} {
    set pin [get_pins -quiet [dict get $port wrapper].u_macro/[dict get $port letter]_$control]
    set slack -
    if {$pin ne "" && [switching $pin]} {
      set end [worst_end [find_timing_paths -to $pin -path_delay max] "$title $control setup"]
      set slack [format %.3f [ns [$end slack]]]
    }
    dict set port [string tolower $control]_setup $slack
  }

  set ends [find_timing_paths -to $inputs -path_delay min -endpoint_path_count 1 -group_path_count [llength $inputs]]
  if {[llength $ends] == 0} { fail "no hold paths into $title" }
  set binding {}
  set hold_worst {}
  foreach end $ends {
    if {$hold_worst eq {} || [$end slack] < $hold_worst} { set hold_worst [$end slack] }
    set clock_pin [lindex [launch_pins $end] 0]
    if {$clock_pin eq "" || [$clock_pin is_top_level_port] || ![get_property $clock_pin is_register_clock]} continue
    set output [ns [[lindex [$end points] 0] arrival]]
    set margin [expr {[ns [$end margin]] - ($output - [get_property $clock_pin arrival_min_rise])}]
    if {$binding eq {} || $margin > $binding_margin} {
      set binding $end
      set binding_margin $margin
    }
  }
  if {$binding eq {}} { fail "no hold path from a register into $title" }
  dict set port hold_worst [ns $hold_worst]
  set arguments [path_arguments $binding]
  dict set port binding [report_path $arguments hold "$title binding input"]

  # The earliest station against this port, for the split point and its branches
  set end [worst_end [find_timing_paths -from $earliest -to $inputs -path_delay min -group_path_count 1] \
    "$title from [get_full_name $earliest]"]
  set arguments [path_arguments $end]
  dict set port pair [report_path [concat [list -from $earliest] $arguments] hold "$title earliest station"]
  dict set port pair_arguments [concat [list -from $earliest] $arguments]
  lset ports $index $port
}

# NOMINAL TIMING
# Without derates, for their share of each path and for the branches below the split point.
unset_timing_derate
for {set index 0} {$index < [llength $paths]} {incr index} {
  set path [lindex $paths $index]
  set nominal [report_path [dict get $path arguments] [dict get $path check] "[dict get $path name] without derates"]
  set change [expr {[dict get $path slack] - [dict get $nominal slack]}]
  dict set path derate [expr {$change - ([dict get $path crpr] - [dict get $nominal crpr])}]
  lset paths $index $path
}

# The split point is the macro's clock gate where the earliest station shares it, else the last pin that both
# clock paths share.
proc buffer_or_pad {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [$pin is_top_level_port]} { return 1 }
  set instance [$pin instance]
  if {[[[sta::sta_to_db_inst $instance] getMaster] isPad]} { return 1 }
  set cell [$instance liberty_cell]
  expr {$cell eq "NULL" || [$cell is_buffer] || [$cell is_inverter]}
}

proc point_time {points name} {
  foreach point $points {
    if {[lindex $point 0] eq $name} { return [lindex $point 1] }
  }
  fail "clock path without $name"
}

for {set index 0} {$index < [llength $ports]} {incr index} {
  set port [lindex $ports $index]
  set pair [dict get $port pair]
  set title "[dict get $port wrapper] earliest station without derates"
  set nominal [report_path [dict get $port pair_arguments] hold $title]
  set launch [dict get $pair launch_points]
  set capture [dict get $pair capture_points]
  set common 0
  while {$common + 1 < [llength $launch] && $common + 1 < [llength $capture]
         && [lindex $launch $common+1 0] eq [lindex $capture $common+1 0]} { incr common }
  set split [lindex $capture $common 0]
  for {set at [expr {[llength $capture] - 2}]} {$at > 0} {incr at -1} {
    if {![buffer_or_pad [lindex $capture $at 0]]} {
      if {$at <= $common} { set split [lindex $capture $at 0] }
      break
    }
  }
  set macro_pin [lindex $capture end 0]
  set station_pin [lindex $launch end 0]
  set macro_branch [expr {[point_time $capture $macro_pin] - [point_time $capture $split]}]
  set station_branch [expr {[point_time $launch $station_pin] - [point_time $launch $split]}]
  set nominal_capture [dict get $nominal capture_points]
  set nominal_launch [dict get $nominal launch_points]
  set macro_nominal [expr {[point_time $nominal_capture $macro_pin] - [point_time $nominal_capture $split]}]
  set station_nominal [expr {[point_time $nominal_launch $station_pin] - [point_time $nominal_launch $split]}]
  dict set port split $split
  dict set port branches [list $macro_nominal $station_nominal]

  # The derates' share of both branches below the split, and how far the earliest station's clock leads the
  # macro's there. A station later than the macro gives a negative lead.
  dict set port ocv [expr {($macro_branch - $macro_nominal) + ($station_nominal - $station_branch)}]
  dict set port lead [expr {$macro_nominal - $station_nominal}]

  set clock_nominal [get_property [dict get $port clock] arrival_max_rise]
  set first {}
  set last {}
  foreach pin [dict get $port stations] {
    set arrival [get_property $pin arrival_max_rise]
    if {$first eq {} || $arrival < $first} { set first $arrival }
    if {$last eq {} || $arrival > $last} { set last $arrival }
  }
  dict set port clock_nominal $clock_nominal
  dict set port station_first $first
  dict set port station_last $last

  # Offset of the macro clock that meets hold without delay cells
  set binding [dict get $port binding]
  set hold_margin [expr {[dict get $binding library] + [dict get $binding uncertainty]
    - [dict get $binding clock_to_output]}]
  dict set port needed [expr {$hold_margin + [dict get $port ocv] + [dict get $port lead]}]
  lset ports $index $port
}

# TABLE
proc figure {value} {
  if {$value eq "-"} { return - }
  format %.3f $value
}
set table [open $table_file w]
puts $table [join {row mode corner name check instance startpoint endpoint period launch_clock clock_to_output data
  capture_clock library uncertainty crpr derate slack} \t]
foreach path $paths {
  set row [list path $mode $corner [dict get $path name] [dict get $path check]]
  set instance [expr {[string match *.u_macro [dict get $path end]] ? [dict get $path end] : [dict get $path start]}]
  lappend row $instance [dict get $path start_pin] [dict get $path end_pin]
  foreach key {period launch_clock clock_to_output data capture_clock library uncertainty crpr derate slack} {
    lappend row [figure [dict get $path $key]]
  }
  puts $table [join $row \t]
}
puts $table [join {row mode corner instance port kind master clock_pin clock_nominal clock_early clock_late
  stations station_first_nominal station_last_nominal station_earliest_early station_latest_late hold_worst
  men_setup wen_setup ren_setup} \t]
foreach port $ports {
  set row [list macro $mode $corner [dict get $port wrapper].u_macro [dict get $port letter] [dict get $port kind] \
    [dict get $port master] [get_full_name [dict get $port clock]]]
  foreach key {clock_nominal clock_early clock_late} { lappend row [figure [dict get $port $key]] }
  lappend row [llength [dict get $port stations]]
  foreach key {station_first station_last station_early station_late hold_worst men_setup wen_setup ren_setup} {
    lappend row [figure [dict get $port $key]]
  }
  puts $table [join $row \t]
}
puts $table [join {row mode corner instance port kind binding_pin binding_station earliest_station split
  macro_branch station_branch library uncertainty clock_to_output ocv lead needed} \t]
set kinds {}
foreach port $ports {
  set binding [dict get $port binding]
  lassign [dict get $port branches] macro_branch station_branch
  set row [list offset $mode $corner [dict get $port wrapper].u_macro [dict get $port letter] [dict get $port kind] \
    [dict get $binding end_pin] [dict get $binding clock_pin] [get_full_name [dict get $port earliest]] \
    [dict get $port split] \
    [figure $macro_branch] [figure $station_branch]]
  foreach key {library uncertainty clock_to_output} { lappend row [figure [dict get $binding $key]] }
  foreach key {ocv lead needed} { lappend row [figure [dict get $port $key]] }
  puts $table [join $row \t]
  dict lappend kinds [dict get $port label] [dict get $port needed]
}
puts $table [join {row mode corner port_kind ports needed_least needed_most} \t]
dict for {label values} $kinds {
  set values [lsort -real $values]
  set row [list summary $mode $corner $label [llength $values] [figure [lindex $values 0]] \
    [figure [lindex $values end]]]
  puts $table [join $row \t]
}
close $table

# REPORTS
set report [open $report_file w]
foreach path $paths {
  puts $report "==== [dict get $path name] [dict get $path check], $mode mode, $corner"
  puts $report [dict get $path text]
}
foreach port $ports {
  puts $report "==== [dict get $port wrapper].u_macro [dict get $port letter]: binding input, $mode mode, $corner"
  puts $report [dict get [dict get $port binding] text]
  puts $report "==== [dict get $port wrapper].u_macro [dict get $port letter]: earliest station, $mode mode, $corner"
  puts $report [dict get [dict get $port pair] text]
}
close $report

foreach path $paths {
  puts [format "macro_budget: %-18s %-5s slack %7.3f  launch %6.3f  clock-to-output %6.3f  data %6.3f\
  capture %6.3f  library %6.3f  derate %6.3f  crpr %6.3f" \
    [dict get $path name] [dict get $path check] [dict get $path slack] [dict get $path launch_clock] \
    [dict get $path clock_to_output] [dict get $path data] [dict get $path capture_clock] [dict get $path library] \
    [dict get $path derate] [dict get $path crpr]]
}
dict for {label values} $kinds {
  set values [lsort -real $values]
  puts [format "macro_budget: offset needed at %-16s %6.3f to %6.3f ns" $label [lindex $values 0] [lindex $values end]]
}
puts "macro_budget: done, $mode mode at $corner: [llength $paths] paths and [llength $ports] macro ports in $table_file"
