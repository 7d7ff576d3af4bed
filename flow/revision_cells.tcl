# REVISION CELLS BESIDE THE READ LOGIC
# The placer puts the driving cell of each pair beside the read logic that it feeds, and the open one anywhere,
# since nothing connects it. The open one moves onto its partner, and detailed placement sets it beside it.
set block [ord::get_db_block]
set pairs 0
for {set bit 0} {$bit < 8} {incr bit} {
  set high [$block findInst "u_core.u_register_file.u_revision.u_bit$bit.u_high"]
  set low [$block findInst "u_core.u_register_file.u_revision.u_bit$bit.u_low"]
  if {$high eq "NULL" || $low eq "NULL"} { error "revision cells: bit $bit has no pair" }
  set high_loads [llength [[[$high findITerm L_HI] getNet] getITerms]]
  set low_net [[$low findITerm L_LO] getNet]
  set low_loads [expr {$low_net eq "NULL" ? 0 : [llength [$low_net getITerms]]}]
  if {$high_loads > 1 && $low_loads <= 1} {
    set driving $high
    set open $low
  } elseif {$low_loads > 1 && $high_loads <= 1} {
    set driving $low
    set open $high
  } else {
    error "revision cells: bit $bit has [expr {$high_loads - 1}] loads on u_high and [expr {$low_loads - 1}] on u_low"
  }
  lassign [$driving getLocation] x y
  $open setLocation [expr {$x + [[$driving getMaster] getWidth]}] $y
  $open setPlacementStatus PLACED
  incr pairs
}
puts "revision cells: $pairs pairs placed together"
