set block [ord::get_db_block]
source $::env(BALLARAT_FLOW_DIR)/row_slots.tcl

# Tap cells and stations already hold their sites.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isCoreAutoPlaceable] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[dict exists $::taken [$box yMin]]} {
    dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# SYNCHRONIZERS BESIDE THEIR PADS
# A first stage that samples a pad directly (chip select into clk) has only what the host's budget leaves of
# one clk period, so both stages stand in the rows nearest that pad. This runs after the grid, because rows
# that hold a placed cell are not cut around the macros.
set pad_synchronizers 0
foreach inst [$block getInsts] {
  if {![string match *first_stage* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set pad {}
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} continue
  foreach other [$net getITerms] {
    if {[string match PAD* [[[$other getInst] getMaster] getType]]} { set pad $other }
  }
  if {$pad eq {}} continue
  lassign [$pad getAvgXY] ok pad_x pad_y
  set prefix [string range [$inst getName] 0 [expr {[string last first_stage [$inst getName]] - 1}]]
  set cells {}
  foreach stage [$block getInsts] {
    if {[string first $prefix [$stage getName]] == 0 && [[$stage getMaster] isSequential]} {
      lappend cells [list $stage $pad_x]
    }
  }
  set nearest [lsort -integer -index 0 [lmap row $rows { list [expr {abs([lindex $row 0] - $pad_y)}] $row }]]
  place_group $cells [lmap entry [lrange $nearest 0 5] { lindex $entry 1 }]
  puts "pad synchronizers: [llength $cells] flops of ${prefix}* beside pad [[$pad getInst] getName]"
  incr pad_synchronizers
}
if {$pad_synchronizers == 0} { utl::error FLW 903 "no synchronizer samples a pad; the chip select synchronizer was not found" }
