# Bank SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the ways
set ways {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match *u_macro [$inst getName]] } {
    lappend ways [$inst getName]
  }
}
set ways [lsort -dictionary $ways]
if { [llength $ways] != 8 } {
  error "expected 8 SRAM ways, found [llength $ways]: $ways"
}

set master [[$block findInst [lindex $ways 0]] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set channel $::env(SRAM_PIN_CHANNEL)
set column_pitch [expr {$sram_width + $channel}]

# Center each pair of ways vertically
set pair_bottom [expr {$core_bottom + ($core_top - $core_bottom - 2 * $sram_height) / 2}]

# Stack the north way a whole number of M4 tracks above the south one, so that both keep their
# pins on track. The SRAM is 28 um tall, which is not a multiple of the 0.048 um track pitch.
# Leave four tracks between them, because both SRAMs block M4 up to their edges and a smaller
# gap breaks the M4 spacing rule between the two blockages.
set track 0.048
set stack_gap [expr {4 * $track}]
set stack_pitch [expr {ceil(($sram_height + $stack_gap) / $track - 1e-6) * $track}]

# Place four columns of two against the east edge, pins facing west
set site 0.054
set core_left [expr {[$core xMin] / double($dbu)}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$core_right - $sram_width - (3 - $column) * $column_pitch}]
  set x [expr {$core_left + floor(($x - $core_left) / $site + 1e-6) * $site}]
  set south [lindex $ways [expr {2 * $column}]]
  set north [lindex $ways [expr {2 * $column + 1}]]
  place_macro -macro_name $south -location [list $x $pair_bottom] -orientation R0
  set y [expr {[lindex [[$block findInst $south] getLocation] 1] / double($dbu) + $stack_pitch}]
  place_macro -macro_name $north -location [list $x $y] -orientation R0
}

# Keep cells off the macro edges
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach name $ways {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  set box [$inst getBBox]
  puts [format "%-32s %8.3f %8.3f %s" $name [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
