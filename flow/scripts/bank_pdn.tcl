# Bank power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Put an M5 strap pair 2.5 um inside each SRAM's west edge. The columns stand a whole number of
# strap pitches apart, so every SRAM gets two pairs clear of its edges and every channel two pairs
# clear of the row ends. A strap that grazes an SRAM edge gets no via to its supply bars, and one
# at a row end gets none to the rails.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_pitch $::env(BANK_STRAP_PITCH)
set sram_left {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend sram_left [expr {[[$inst getBBox] xMin] / double($dbu)}]
  }
}
set strap_offset [expr {fmod([tcl::mathfunc::min {*}$sram_left] - $core_left + 2.5, $strap_pitch)}]
set strap_offset [expr {round($strap_offset / 0.048) * 0.048}]

# Standard-cell grid, M6 straps as the bank's supply pins
define_pdn_grid -name bank_grid -pins M6
add_pdn_stripe -grid bank_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid bank_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid bank_grid -layer M5 -width 0.12 -spacing 0.096 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid bank_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 6.48 -offset 1.62
add_pdn_connect -grid bank_grid -layers {M1 M2}
add_pdn_connect -grid bank_grid -layers {M2 M5}
add_pdn_connect -grid bank_grid -layers {M5 M6}

# SRAM grid. The core M5 straps run on over the SRAMs and drop to their M4 supply bars here. SRAM
# straps of their own would cut the core straps short of the first rail beside each pair.
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [lsearch -exact $sram_masters [$master getName]] < 0 } {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram_grid -macro -cells $sram_masters -halo {0 0 0 0}
add_pdn_connect -grid sram_grid -layers {M4 M5}
