source $::env(BALLARAT_FLOW_DIR)/views.tcl
source $::env(BALLARAT_FLOW_DIR)/views_paths.tcl
set corner [lindex $corners 0]
read_sdc $::env(VIEW_SDC)
read_corner_parasitics

set file [open $::env(VIEW_WRITER_LOG)]
set log [read $file]
close $file
set sdc [file tail $::env(VIEW_SDC)]
set faults {}
foreach {side delay} {setup max hold min} {
  set committed {}
  foreach {-> clock slack} [regexp -all -inline -line "^figure ${corner}_${side}_slack_(\\S+)_ns (\\S+)$" $log] {
    dict set committed $clock $slack
  }
  set written [worst_slacks_by_clock $corner $delay]
  if {![dict size $committed]} { lappend faults "the writer's log has no $side slack at $corner" }
  foreach clock [lsort -unique [concat [dict keys $committed] [dict keys $written]]] {
    set slack [expr {[dict exists $written $clock] ? [dict get $written $clock] : "none"}]
    set expected [expr {[dict exists $committed $clock] ? [dict get $committed $clock] : "none"}]
    puts "figure written_${corner}_${side}_slack_${clock}_ns $slack"
    if {"none" in [list $slack $expected] ? $slack ne $expected : abs($slack - $expected) > 0.0015} {
      lappend faults "$sdc gives $side slack $slack on $clock at $corner, the committed SDC $expected"
    }
  }
}
foreach fault $faults { puts "fault: $fault" }
if {[llength $faults]} { error "[llength $faults] faults in $sdc" }
