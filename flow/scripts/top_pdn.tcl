# Top power grid

# Supply nets, bank supplies included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Give M8 and M9 the extraction rules' resistance. The platform leaves it out, and the drop
# analysis stops without it.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Spine and channel grid, M7 over the banks, M8 and M9 mesh over the outline. The drop
# analysis draws each bank's whole current at one point in the middle of its M6 pins, and
# with a pair of M8 and M9 straps every 10.8 um the top dropped 2.83 % on VSS at SS around
# those points, so the pairs stand every 5.4 um.
define_pdn_grid -name top_grid -pins M9
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins
lassign $::env(TOP_STRAPS_M5) width spacing pitch offset
add_pdn_stripe -grid top_grid -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid top_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 6.48 -offset 1.62
lassign $::env(TOP_STRAPS_M7) width spacing pitch offset
add_pdn_stripe -grid top_grid -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid top_grid -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 3.2
add_pdn_stripe -grid top_grid -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 3.2
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}

# Cuts between M6 and M7 and between M8 and M9 stand apart as the rule deck wants, which the
# default via arrays do not.
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# Bank grid: M7 straps drop onto the banks' M6 supply straps
set bank_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [lsearch -exact $bank_masters [$master getName]] < 0 } {
    lappend bank_masters [$master getName]
  }
}
define_pdn_grid -name bank_grid -macro -cells $bank_masters -halo {0 0 0 0}
add_pdn_connect -grid bank_grid -layers {M6 M7} -cut_pitch {0.08 0.08}
