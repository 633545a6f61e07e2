# Metal-only change: connectivity edits on the released routed top

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
set nets [llength [$block getNets]]

# Note every cell's master, place and orientation, to show that none changes
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

source $::env(ECO_EDIT_TCL)

set moved 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if { ![info exists before([$inst getName])] || $before([$inst getName]) != $now } {
    puts "eco_edit: [$inst getName] changed: $now"
    incr moved
  }
}
if { $moved || [llength [$block getInsts]] != $cells } {
  utl::error FLW 970 "eco_edit: $moved cells changed, [expr {[llength [$block getInsts]] - $cells}] added"
}
puts "eco_edit: $cells cells kept as placed, [expr {[llength [$block getNets]] - $nets}] nets added"
write_db $::env(ECO_EDITED_DB)
