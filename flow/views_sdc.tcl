source $::env(BALLARAT_FLOW_DIR)/views.tcl

# Every corner is loaded, so that the mean-arrival reference pin of the GPIO budgets suits all three.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_corner_parasitics

# WORST SLACK
# views_check_sdc.tcl reads the written file back and must find the same.
source $::env(BALLARAT_FLOW_DIR)/views_paths.tcl
foreach corner $corners {
  foreach {side delay} {setup max hold min} {
    dict for {clock slack} [worst_slacks_by_clock $corner $delay] {
      puts "figure ${corner}_${side}_slack_${clock}_ns $slack"
    }
  }
}

# The driving cells lose their library, so that a session with any one corner's views reads the file.
set written $::env(VIEW_OUT).written
write_sdc -digits 4 $written
set file [open $written]
set text [read $file]
close $file
set file [open $::env(VIEW_OUT) w]
puts -nonewline $file [regsub -all {(set_driving_cell) -library \S+} $text {\1}]
close $file
file delete $written
