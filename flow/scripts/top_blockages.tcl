# Top placement blockages

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Drop the macro placer's blockages
# It puts a 6.3 um soft blockage in front of each bank's pin edge, which left the spine logic
# a strip of 11 um in the middle of the spine. The rows stop 1.08 um short of the banks anyway.
set dropped 0
foreach blockage [$block getBlockages] {
  if { [$blockage getInstance] != "NULL" } {
    odb::dbBlockage_destroy $blockage
    incr dropped
  }
}
puts "blockages: dropped $dropped around the banks"

# Keep the spine's logic out of the channels
# Left open, the channels drew the logic of the eastern core ports 50 um away from their pins,
# since the placer inflates cells in the crowded spine and the channels are the nearest free
# rows. The blockages are soft, since the rows there keep their tap and end cells.
set bank_master ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set bank_master [$inst getMaster]
  }
}
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set spine [expr {round($::env(SPINE_WIDTH) * $dbu)}]
set channel [expr {round($::env(BANK_CHANNEL) * $dbu)}]
set channel_bottom [expr {[$core yMin] + $bank_height}]
set channel_top [expr {$channel_bottom + $channel}]
set spine_left [expr {[$core xMin] + $bank_width}]
set spine_right [expr {$spine_left + $spine}]
foreach span [list [list [$core xMin] $spine_left] [list $spine_right [$core xMax]]] {
  set blockage [odb::dbBlockage_create $block [lindex $span 0] $channel_bottom [lindex $span 1] $channel_top]
  $blockage setSoft
}
puts [format "blockages: channels from %.3f to %.3f um" [expr {$channel_bottom / double($dbu)}] \
  [expr {$channel_top / double($dbu)}]]
