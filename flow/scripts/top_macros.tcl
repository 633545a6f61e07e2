# Bank placement at the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Find the banks
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match u_bank* [$inst getName]] } {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if { [llength $banks] != 4 } {
  error "expected 4 banks, found [llength $banks]: $banks"
}
set master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]

# Quadrants. The west copies are mirrored about the y axis, so every bank keeps its pins on the
# spine side and its probe pins at its north end.
set spine $::env(SPINE_WIDTH)
set channel $::env(BANK_CHANNEL)
set west $core_left
set east [expr {$core_left + $bank_width + $spine}]
set south $core_bottom
set north [expr {$core_bottom + $bank_height + $channel}]
set quadrants [dict create \
  u_bank0 [list $west $north MY] \
  u_bank1 [list $east $north R0] \
  u_bank2 [list $west $south MY] \
  u_bank3 [list $east $south R0]]

# Place them on track
foreach name $banks {
  if { ![dict exists $quadrants $name] } {
    error "no quadrant for bank $name"
  }
  lassign [dict get $quadrants $name] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Keep spine cells clear of the bank edges
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach name $banks {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  set box [$inst getBBox]
  puts [format "%-8s %9.3f %9.3f %s" $name [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}

