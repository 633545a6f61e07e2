# Bank pins on the spine edge

# Every pin is on the west edge, which faces the spine in both orientations. The copies are R0 and
# MY, so north stays north: probes enter at the north end, near the probe port registers, and
# inserts at the south end, near the core port registers.
set pin_order {
  probe_valid probe_src* probe_set* probe_tag*
  result_valid* result_age*
  scrub_enable inject_arm inject_double inject_bit_a* inject_bit_b* inject_done event_corrected event_uncorrectable
  scan_en test_mode scan_in* scan_out*
  clk rst_n
  retire_age*
  insert_done insert_reject insert_valid insert_core* insert_age* insert_set* insert_tag*
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Collect the pins north to south
set pins {}
foreach pattern $pin_order {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] && [lsearch -exact $pins $name] < 0 } {
      lappend group $name
    }
  }
  if { $group == {} } {
    error "no bank pin matches $pattern"
  }
  lappend pins {*}[lsort -dictionary -decreasing $group]
}
set unplaced [expr {[llength [$block getBTerms]] - [llength $pins]}]
if { $unplaced != 0 } {
  error "$unplaced bank pins are not in the pin order"
}

# Spread them over the core height on M4 tracks, 1 um clear of each end
set track 0.048
set track_offset 0.012
set span [expr {$core_top - $core_bottom - 2.0}]
set pitch [expr {floor($span / ([llength $pins] - 1) / $track) * $track}]
set first [expr {$core_top - 1.0}]
set first [expr {$track_offset + floor(($first - $track_offset) / $track) * $track}]
puts "bank pins: [llength $pins] on the west edge, M4, pitch $pitch um"

set index 0
foreach name $pins {
  set y [expr {$first - $index * $pitch}]
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.240 0.024}
  incr index
}
