# REVISION CELLS
# The floorplan stage removes dead logic and rebuilds tie cells beside their loads before its first hook after
# that. The sixteen revision cells stay as synthesis wrote them, the unused half of each pair with its output
# open, so that a metal-only change can move a bit's connection to the partner cell.
set revision_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "u_core.u_register_file.u_revision.u_bit*" [$inst getName]]} {
    lappend revision_cells $inst
  }
}
if {[llength $revision_cells] != 16} {
  error "revision cells: [llength $revision_cells] found, 16 expected"
}
foreach inst $revision_cells {
  $inst setDoNotTouch 1
}
puts "revision cells: [llength $revision_cells] kept"
