# Placed design checks

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set core [$block getCoreArea]
set faults 0

# Find supply pins on no net
set open {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
puts "check: [llength $open] supply pins on no net [lrange $open 0 4]"
incr faults [llength $open]

# Find macros that are unplaced, outside the core or overlapping
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    puts "check: macro [$macro getName] is not placed"
    incr faults
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro [$macro getName] lies outside the core"
    incr faults
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "check: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr faults
    }
  }
}
puts "check: [llength $macros] macros"

# Stop on any fault
if {$faults} {
  utl::error FLW 930 "placed design: $faults faults"
}
puts "check: placed design passed"
