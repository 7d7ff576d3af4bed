set block [ord::get_db_block]
set lead $::env(SYNCHRONIZER_CLOCK_LEAD)

# EARLY CLOCK OF THE CHIP SELECT SYNCHRONIZER
# spi_cs_n reaches its synchronizer through the same delay cells in both modes. In the functional mode the
# crossing is bounded by one clk period from the port, with no clock latency, and in shift mode its hold
# counts against the clock's arrival at the first stage. Both are timed at the slow corner, so every cell that
# pads hold takes the same time from setup. The synchronizer stands by its pad at the end of the tree, where
# the arrival was 3.23 ns at the slow corner in release 1.1 and 3.42 ns in release 1.3's first layout, and
# the shift-mode hold repair then took the crossing's setup from 1.06 to 0.49 ns (run 031). Both stages
# therefore take a branch from the deepest net of their tree that arrives at least the lead earlier. The
# crossing's bound does not move, the stages keep their common clock, and only the paths from the second
# stage into the clk domain pay the lead out of their setup.

proc synchronizer_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return {}
}

proc synchronizer_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

set stages {}
foreach name {first_stage data_out} {
  set inst [$block findInst "u_core.u_spi_port.u_chip_select_sync.$name\$_DFF_PP0_"]
  if {$inst eq "NULL"} { error "synchronizer clock: no stage $name" }
  lappend stages [$inst findITerm CLK]
}
set first [lindex $stages 0]
set before [synchronizer_arrival $first]

# Up the tree through buffers and inverters, keeping the nets of the leaf's polarity
set split {}
set net [$first getNet]
set inverted 0
while {1} {
  set driver [synchronizer_driver $net]
  if {$driver eq {}} break
  set master [[[$driver getInst] getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} break
  if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
  set net [[[$driver getInst] findITerm A] getNet]
  set upper [synchronizer_driver $net]
  if {$upper eq {} || $inverted} continue
  if {[get_property [get_pins [[$upper getInst] getName]/[[$upper getMTerm] getName]] arrival_max_rise] <= $before - $lead} {
    set split $net
    break
  }
}
if {$split eq {}} { error "synchronizer clock: no net of the tree $lead ns ahead of [$first getName]" }

# One buffer beside the split net's driver, and one beside the stages where they lie over 300 um from it
set leaves [lsort -unique [lmap stage $stages {$stage getNet}]]
lassign [[synchronizer_driver $split] getAvgXY] found x0 y0
lassign [$first getAvgXY] found x1 y1
set branch [odb::dbNet_create $block synchronizer_clock]
$branch setSigType CLOCK
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] synchronizer_clock_root]
[$root findITerm A] connect $split
[$root findITerm X] connect $branch
$root setLocation $x0 $y0
$root setPlacementStatus PLACED
set insts [list $root]
set nets [list $branch]
if {abs($x1 - $x0) + abs($y1 - $y0) > 300 * [$block getDbUnitsPerMicron]} {
  set end [odb::dbNet_create $block synchronizer_clock_end]
  $end setSigType CLOCK
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] synchronizer_clock_repeater]
  [$repeater findITerm A] connect $branch
  [$repeater findITerm X] connect $end
  $repeater setLocation [expr {int($x0 + 0.8 * ($x1 - $x0))}] [expr {int($y0 + 0.8 * ($y1 - $y0))}]
  $repeater setPlacementStatus PLACED
  lappend insts $repeater
  lappend nets $end
  set branch $end
}
foreach stage $stages {
  $stage disconnect
  $stage connect $branch
}
# A leaf left without loads loses its buffers up to the first net that still has others
foreach leaf $leaves {
  set net $leaf
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [synchronizer_driver $net]
    if {$driver eq {}} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} break
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}
foreach object [concat $insts $nets] { set_dont_touch [$object getName] }
estimate_parasitics -placement
set after [synchronizer_arrival $first]
puts [format "synchronizer clock: chip select stages from %.3f to %.3f ns at the split %s" $before $after [$split getName]]
