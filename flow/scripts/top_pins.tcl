# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set ::top_core_left $core_left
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

# Pin sites on one layer's tracks along the south or north edge, every other track so that the
# cuts below neighbouring pins stay apart, and clear of the layer's straps so that each pin's
# net can leave it on its own layer
proc pin_sites {layer low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin count step
  set origin [expr {$origin / double($dbu)}]
  set step [expr {$step / double($dbu)}]
  set pin_width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set clearance [expr {$layer == "M5" ? 0.036 : 0.064}]
  lassign $::env(TOP_STRAPS_$layer) strap_width strap_spacing strap_pitch strap_offset
  set keep [expr {$strap_width / 2 + $pin_width / 2 + $clearance}]
  set first [expr {$::top_core_left + $strap_offset}]
  set sites {}
  set last ""
  set index [expr {int(ceil(($low - $origin) / $step - 1e-6))}]
  for {set x [expr {$origin + $index * $step}]} {$x <= $high + 1e-9} {set x [expr {$origin + [incr index] * $step}]} {
    set phase [expr {fmod($x - $first, $strap_pitch)}]
    if { $phase < 0 } { set phase [expr {$phase + $strap_pitch}] }
    set clear 1
    foreach center [list 0 [expr {$strap_width + $strap_spacing}] $strap_pitch] {
      if { abs($phase - $center) < $keep - 1e-9 } { set clear 0 }
    }
    if { $clear && ($last == "" || $x - $last >= 2 * $step - 1e-9) } {
      lappend sites [list [format %.4f $x] $layer]
      set last $x
    }
  }
  return $sites
}

# Place a row of pins over the spine on the sites of its layers, the row centered nearest to a
# point, pins in the given order from west to east
proc place_row {names layers edge center} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set sites {}
  foreach layer $layers {
    lappend sites {*}[pin_sites $layer [expr {$center - 40}] [expr {$center + 40}]]
  }
  set sites [lsort -real -index 0 $sites]
  set count [llength $names]
  set best ""
  for {set first 0} {$first + $count <= [llength $sites]} {incr first} {
    set low [lindex $sites $first 0]
    set high [lindex $sites [expr {$first + $count - 1}] 0]
    set offset [expr {abs(($low + $high) / 2 - $center)}]
    if { $best == "" || $offset < [lindex $best 0] } { set best [list $offset $first] }
  }
  if { $best == "" } { error "no room for $count pins on $layers at the $edge edge" }
  set row [lrange $sites [lindex $best 1] [expr {[lindex $best 1] + $count - 1}]]
  set y [expr {($edge == "north" ? [$die yMax] : [$die yMin]) / double($dbu)}]
  foreach name $names site $row {
    lassign $site x layer
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width [expr {10 * $width}]]
  }
  puts [format "top pins: %d on the %s edge, %s, from %.3f to %.3f um" $count $edge [join $layers " and "] \
    [lindex $row 0 0] [lindex $row end 0]]
}

# Place a row of pins on a west or east edge, centered on a point, on the layer's tracks
proc place_side_row {names layer edge center pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set track 0.048
  set first [expr {$center - ([llength $names] - 1) * $pitch / 2}]
  set first [expr {0.012 + round(($first - 0.012) / $track) * $track}]
  set x [expr {($edge == "west" ? [$die xMin] : [$die xMax]) / double($dbu)}]
  set index 0
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$first + $index * $pitch}]] -pin_size {0.240 0.024}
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
place_row $probe_pins {M5} north $spine_center

# Core ports on the south edge over the spine, clock and reset in the middle
set south_pins {}
foreach core_index {0 1} {
  lappend south_pins {*}[pins_matching "^core${core_index}_"]
}
lappend south_pins clk rst_n
foreach core_index {2 3} {
  lappend south_pins {*}[pins_matching "^core${core_index}_"]
}
place_row $south_pins {M5 M7} south $spine_center

# Ring ports on the west edge, test ports on the east edge, at the channel mouths
set channel_center [expr {($channel_bottom + $channel_top) / 2}]
place_side_row [pins_matching {^ring_}] M4 west $channel_center 0.384
set test_pins [concat test_mode scan_en [pins_matching {^scan_in}] [pins_matching {^scan_out}]]
place_side_row $test_pins M4 east $channel_center 0.096

# Every pin placed
set placed [expr {[llength $probe_pins] + [llength $south_pins] + [llength [pins_matching {^ring_}]] \
  + [llength $test_pins]}]
if { $placed != [llength [$block getBTerms]] } {
  error "placed $placed of [llength [$block getBTerms]] top pins"
}
