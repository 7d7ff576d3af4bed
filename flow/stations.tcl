# Sourced from the generated floorplan script, which sets block, dbu, channel, history_x, lane_x and pin_keepout.
source $::env(BALLARAT_FLOW_DIR)/row_slots.tcl

# STATION FLOPS AND THEIR MACRO PINS
set at_macro {}
set in_channel {}
foreach inst [$block getInsts] {
  if {![string match *_station* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set macro_pin {}
  foreach pin {D Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} { set macro_pin $other }
    }
  }
  if {$macro_pin ne {}} {
    set macro [$macro_pin getInst]
    lassign [$macro_pin getAvgXY] ok x y
    dict lappend at_macro [$macro getName] [list $inst $x]
  } elseif {[regexp {([A-Za-z0-9_]*_station[A-Za-z0-9_]*)} [$inst getName] -> group]} {
    dict lappend in_channel $group $inst
  }
}

# AGAINST THE MACROS' PIN EDGES
dict for {name cells} $at_macro {
  set box [[$block findInst $name] getBBox]
  if {[[$block findInst $name] getOrient] eq "R0"} {
    set candidate_rows [rows_from $rows [expr {[$box yMin] - round($pin_keepout * $dbu)}] down 10]
  } else {
    set candidate_rows [rows_from $rows [expr {[$box yMax] + round($pin_keepout * $dbu)}] up 10]
  }
  place_group $cells $candidate_rows
  puts "stations: [llength $cells] flops in front of $name"
}

# ALONG THE CHANNEL
# A bus's stations count from the centre outward (west_0 is the one nearest the history macro) and share the
# way from the history macro to their lane equally.
set middle [expr {round(([lindex $channel 0] + [lindex $channel 1]) / 2.0 * $dbu)}]
set low_rows [rows_from $rows $middle down 12]
set high_rows [rows_from $rows $middle up 12]
set channel_rows {}
foreach low $low_rows high $high_rows { lappend channel_rows $high $low }
set buses {}
dict for {group cells} $in_channel {
  if {[regexp {u_([a-z0-9]+)_station_(west|east)_([0-9]+)$} $group -> bus side index]} {
    dict lappend buses "$bus $side" [list $index $group]
  } else {
    utl::info FLW 902 "station $group: no macro pin and no channel slot, left to the placer"
  }
}
dict for {key stations} $buses {
  lassign $key bus side
  set lane [expr {$side eq "west" ? "lane_cluster_0" : "lane_cluster_1"}]
  set count [llength $stations]
  foreach station [lsort -integer -index 0 $stations] {
    lassign $station index group
    set x [expr {$history_x + ($index + 1) * ([dict get $lane_x $lane] - $history_x) / ($count + 1)}]
    set cells {}
    foreach inst [dict get $in_channel $group] { lappend cells [list $inst [expr {round($x * $dbu)}]] }
    place_group $cells $channel_rows
    puts "stations: [llength $cells] flops of $group at x = [format %.1f $x] um"
  }
}

