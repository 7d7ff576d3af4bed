set views $::env(VIEWS_DIR)
set work $::env(VIEW_WORK)
set corners $::env(VIEW_CORNERS)
set tolerance 0.02
file mkdir $work
set faults {}

# RTL PORTS
set file [open $::env(VIEW_RTL)]
set rtl [read $file]
close $file
set ports {}
set port_bits {}
foreach {-> direction range high low name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(?:logic\s+)?(\[(\d+):(\d+)\]\s*)?(\w+)\s*,?\s*$} $rtl] {
  lappend ports $direction $range $name
  if {$range eq ""} {
    lappend port_bits $name
  } else {
    for {set bit $low} {$bit <= $high} {incr bit} { lappend port_bits "$name\[$bit\]" }
  }
}
puts "figure rtl_port_bits [llength $port_bits]"
if {![llength $port_bits]} { error "no ports found in $::env(VIEW_RTL)" }

proc compare_pins {view pins} {
  set missing [lmap bit $::port_bits { expr {$bit in $pins ? [continue] : $bit} }]
  set extra [lmap pin $pins { expr {$pin in $::port_bits ? [continue] : $pin} }]
  if {[llength $missing]} { lappend ::faults "$view lacks the RTL ports {$missing}" }
  if {[llength $extra]} { lappend ::faults "$view has pins that the RTL lacks {$extra}" }
}

# LEF
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $views/ballarat.lef
set master [[ord::get_db] findMaster ballarat]
if {$master eq "NULL"} { error "ballarat.lef has no macro ballarat" }
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    lappend signal_pins [$mterm getName]
  }
}
puts "figure lef_signal_pins [llength $signal_pins]"
puts "figure lef_supply_pins [llength $supply_pins] ([lsort $supply_pins])"
puts "figure lef_size_um [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}]"
compare_pins ballarat.lef $signal_pins

# LIBERTY
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/ballarat_$corner.lib
  set pins [lmap pin [get_lib_pins ballarat_$corner/ballarat/*] { get_name $pin }]
  puts "figure liberty_${corner}_signal_pins [llength $pins]"
  compare_pins ballarat_$corner.lib $pins
}

# BOARD NETLIST
# The chip as one instance of the model, with a port of the board on each of its pins.
set file [open $work/board.v w]
puts $file "module board ([join [lmap {direction range name} $ports { set name }] {, }]);"
foreach {direction range name} $ports { puts $file "  $direction $range$name;" }
puts $file "  ballarat u_chip ([join [lmap {direction range name} $ports { format .%s(%s) $name $name }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $work/board.v
link_design board

# PORT PATHS
# Each model must give the flat layout's slack, from that corner's Liberty log, to within 20 ps.
source $::env(BALLARAT_FLOW_DIR)/views_paths.tcl
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set worst_difference 0.0
foreach corner $corners {
  set model [report_port_slacks model $corner]
  set file [open $::env(VIEW_LOGS)/liberty_$corner.log]
  set log [read $file]
  close $file
  dict for {name slack} $model {
    if {![regexp -line "^figure flat_$name (\\S+)$" $log -> flat]} {
      lappend faults "liberty_$corner.log has no figure flat_$name"
      continue
    }
    set difference [expr {abs($slack - $flat)}]
    set worst_difference [expr {max($worst_difference, $difference)}]
    if {$difference > $tolerance} {
      lappend faults "ballarat_$corner.lib gives $name $slack, the flat layout $flat"
    }
  }
}
puts "figure model_flat_worst_difference_ns [format %.3f $worst_difference]"
report_checks -path_delay max -corner [lindex $corners 0] -to [get_ports mic_sdout] -format full_clock_expanded -digits 3

foreach fault $faults { puts "fault: $fault" }
if {[llength $faults]} { error "[llength $faults] faults in the views" }
puts "views_check: every view read back, pins and port timing agree"
