# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Time both corners on the extracted parasitics
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set marker $::env(RESULTS_DIR)/eco.repaired
file delete -force $marker

proc eco_slack { label } {
  foreach corner $::env(CORNERS) {
    puts [format "eco %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
}
eco_slack before

# Stop here when every corner meets its margins
set setup [worst_slack -max]
set hold [worst_slack -min]
if { $setup >= $setup_margin && $hold >= $hold_margin } {
  puts "eco: nothing to repair (setup margin $setup_margin, hold margin $hold_margin)"
  exit 0
}

# Note where every cell stands, so that only moved and new cells lose their wires
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair only what fails, changing as few cells as it can, with the fill taken
# out and the global routes kept
remove_fillers
global_route -start_incremental
if { $setup < $setup_margin } {
  repair_timing -setup -few_cells -skip_pin_swap -setup_margin $setup_margin -verbose
}
if { $hold < $hold_margin } {
  repair_timing -hold -hold_margin $hold_margin -verbose
}
detailed_placement
check_placement -verbose

# Unroute every net with a pin on a new, moved or resized cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if { [info exists before($name)] && $before($name) == $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    if { [lsearch -exact $touched [$net getName]] < 0 } {
      lappend touched [$net getName]
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
  }
}
puts "eco: [llength $touched] nets to route again"
global_route -end_incremental

# Route the changed nets. A net that the router leaves open or shorted gets its
# wires taken out and is routed again, up to two more times.
set_propagated_clock [all_clocks]
set report $::env(REPORTS_DIR)/eco_route_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
  file delete -force $report
  detailed_route -output_drc $report -verbose 1
  set faulty {}
  if { [file exists $report] } {
    set handle [open $report]
    foreach name [regexp -all -inline {net:(\S+)} [read $handle]] {
      if { ![string match net:* $name] && [lsearch -exact $faulty $name] < 0 } {
        lappend faulty $name
      }
    }
    close $handle
  }
  puts "eco: routing round $round leaves [llength $faulty] nets with violations"
  if { [llength $faulty] == 0 } {
    break
  }
  foreach name $faulty {
    set net [$block findNet [string map {\\ {}} $name]]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if { [llength $faulty] > 0 } {
  error "eco: [llength $faulty] nets still have routing violations: [lrange $faulty 0 9]"
}

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Keep the routed database, and hand the repaired one to the final report,
# which extracts it and writes the GDS again
file copy -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill_before_eco.odb
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
set handle [open $marker w]
puts $handle "[llength $touched] nets routed again"
close $handle
puts "eco: wrote 6_1_fill.odb"
