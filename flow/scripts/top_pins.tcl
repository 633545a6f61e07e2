# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Spine and channel from the bank outline
set bank_master ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set bank_master [$inst getMaster]
  }
}
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set spine_left [expr {$core_left + $bank_width}]
set spine_right [expr {$spine_left + $::env(SPINE_WIDTH)}]
set channel_bottom [expr {$core_bottom + $bank_height}]
set channel_top [expr {$channel_bottom + $::env(BANK_CHANNEL)}]

proc pins_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regexp $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Place a row of pins centered on a point of an edge, on the layer's tracks
proc place_row {names layer edge center pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set track 0.048
  set first [expr {$center - ([llength $names] - 1) * $pitch / 2}]
  set first [expr {0.012 + round(($first - 0.012) / $track) * $track}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      west { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
    }
    if { $edge == "north" || $edge == "south" } {
      place_pin -pin_name $name -layer $layer -location $location -pin_size {0.024 0.240}
    } else {
      place_pin -pin_name $name -layer $layer -location $location -pin_size {0.240 0.024}
    }
    incr index
  }
  puts [format "top pins: %d on the %s edge, %s, from %.3f um at %.3f um" [llength $names] $edge $layer $first $pitch]
}

# Probe ports on the north edge over the spine, port 0 to the west
set spine_center [expr {($spine_left + $spine_right) / 2}]
set probe_pins {}
foreach port {0 1 2 3} {
  lappend probe_pins {*}[pins_matching "^probe${port}_valid$"] {*}[pins_matching "^probe${port}_ready$"]
  lappend probe_pins {*}[pins_matching "^probe${port}_src"] {*}[pins_matching "^probe${port}_addr"]
}
place_row $probe_pins M5 north $spine_center 0.192

# Core ports on the south edge over the spine, clock and reset in the middle
set south_pins {}
foreach core_index {0 1} {
  lappend south_pins {*}[pins_matching "^core${core_index}_"]
}
lappend south_pins clk rst_n
foreach core_index {2 3} {
  lappend south_pins {*}[pins_matching "^core${core_index}_"]
}
place_row $south_pins M5 south $spine_center 0.096

# Ring ports on the west edge, test ports on the east edge, at the channel mouths
set channel_center [expr {($channel_bottom + $channel_top) / 2}]
place_row [pins_matching {^ring_}] M4 west $channel_center 0.384
set test_pins [concat test_mode scan_en [pins_matching {^scan_in}] [pins_matching {^scan_out}]]
place_row $test_pins M4 east $channel_center 0.096

# Every pin placed
set placed [expr {[llength $probe_pins] + [llength $south_pins] + [llength [pins_matching {^ring_}]] \
  + [llength $test_pins]}]
if { $placed != [llength [$block getBTerms]] } {
  error "placed $placed of [llength [$block getBTerms]] top pins"
}
