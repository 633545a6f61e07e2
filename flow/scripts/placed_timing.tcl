# Placed design timing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Report each corner, in ps
foreach corner $::env(CORNERS) {
  set setup [worst_slack -max -corner $corner]
  set total [total_negative_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  puts [format "placed %s: setup WNS %.1f TNS %.1f, hold WNS %.1f" $corner $setup $total $hold]
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow
report_check_types -max_slew -max_capacitance -violators
