# Bank power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Find the SRAMs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set sram_left {}
set sram_bottom {}
set sram_top {}
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set box [$inst getBBox]
    lappend sram_left [expr {[$box xMin] / double($dbu)}]
    lappend sram_bottom [expr {[$box yMin] / double($dbu)}]
    lappend sram_top [expr {[$box yMax] / double($dbu)}]
    set sram_width [expr {[$master getWidth] / double($dbu)}]
    if { [lsearch -exact $sram_masters [$master getName]] < 0 } {
      lappend sram_masters [$master getName]
    }
  }
}

# Put an M5 strap pair 2.5 um inside each SRAM's west edge. The columns stand a whole number of
# strap pitches apart, so every SRAM gets two pairs clear of its edges and every channel two pairs
# clear of the row ends. A strap that grazes an SRAM edge gets no via to its supply bars, and one
# at a row end gets none to the rails.
set strap_pitch $::env(BANK_STRAP_PITCH)
set strap_offset [expr {fmod([tcl::mathfunc::min {*}$sram_left] - $core_left + 2.5, $strap_pitch)}]
set strap_offset [expr {round($strap_offset / 0.048) * 0.048}]

# Standard-cell grid, M6 straps as the bank's supply pins
define_pdn_grid -name bank_grid -pins M6
add_pdn_stripe -grid bank_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid bank_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid bank_grid -layer M5 -width 0.12 -spacing 0.096 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid bank_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 6.48 -offset 1.62

# Add three wide M5 pairs over each SRAM column, the middle one straddling the SRAM's centre line.
# The drop analysis draws an SRAM's current at the middle of its M4 supply bars. At 0.216 um a strap
# takes the kit's wide-via rule, two rows of bar cuts on each bar, against two small cuts at 0.12 um.
# Pitch and centres stay on M5 tracks.
set sram_pitch 3.168
foreach left [lsort -real -unique $sram_left] {
  set centre [expr {$left + $sram_width / 2}]
  set first [expr {$centre - 0.156 - $sram_pitch}]
  set first [expr {0.012 + round(($first - 0.012) / 0.048) * 0.048}]
  add_pdn_stripe -grid bank_grid -layer M5 -width 0.216 -spacing 0.096 -pitch $sram_pitch \
    -offset [expr {$first - $core_left}] -number_of_straps 3
}

# Add M6 pairs halfway between the others over the SRAM rows, which halves the M5 run from each
# SRAM bar to a supply pin. The rows above and below the SRAMs keep their M6 tracks for the buses.
set rows_bottom [tcl::mathfunc::min {*}$sram_bottom]
set rows_top [tcl::mathfunc::max {*}$sram_top]
set extra_offset [expr {1.62 + 3.24}]
while { $core_bottom + $extra_offset < $rows_bottom } {
  set extra_offset [expr {$extra_offset + 6.48}]
}
set extra_count [expr {int(($rows_top - $core_bottom - $extra_offset) / 6.48) + 1}]
add_pdn_stripe -grid bank_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 6.48 -offset $extra_offset \
  -number_of_straps $extra_count

# Connect the layers
add_pdn_connect -grid bank_grid -layers {M1 M2}
add_pdn_connect -grid bank_grid -layers {M2 M5}
add_pdn_connect -grid bank_grid -layers {M5 M6}

# SRAM grid. The core M5 straps run on over the SRAMs and drop to their M4 supply bars here. SRAM
# straps of their own would cut the core straps short of the first rail beside each pair.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -halo {0 0 0 0}
add_pdn_connect -grid sram_grid -layers {M4 M5}
