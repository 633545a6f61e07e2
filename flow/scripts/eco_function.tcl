# Functional ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc

# Time both corners on the released extraction. Only the nets that the patch
# touches differ from it, and the final report extracts the result again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_start.spef
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set touched {}
set added {}

# Note where every released cell stands and how it is held
array set released {}
foreach inst [$block getInsts] {
  set released([$inst getName]) [list [$inst getLocation] [$inst getPlacementStatus]]
}

proc eco_touch { net } {
  if { $net != "NULL" && ![$net isSpecial] && [lsearch -exact $::touched [$net getName]] < 0 } {
    lappend ::touched [$net getName]
  }
}

proc eco_find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    error "eco: no cell $name"
  }
  return $inst
}

proc eco_find_net { name } {
  set net [$::block findNet $name]
  if { $net == "NULL" } {
    error "eco: no net $name"
  }
  return $net
}

proc eco_cell { name master } {
  set lib_master [$::db findMaster $master]
  if { $lib_master == "NULL" } {
    error "eco: no master $master"
  }
  lappend ::added [odb::dbInst_create $::block $lib_master $name]
}

proc eco_net { name } {
  odb::dbNet_create $::block $name
}

proc eco_connect { inst_name pin net_name } {
  set net [eco_find_net $net_name]
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  $iterm connect $net
  eco_touch $net
}

proc eco_reconnect { inst_name pin net_name } {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  eco_touch [$iterm getNet]
  $iterm disconnect
  eco_connect $inst_name $pin $net_name
}

proc eco_remove { name } {
  set inst [eco_find_inst $name]
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

# Take the fill out, and let the global router follow the edits
remove_fillers
global_route -start_incremental

# Apply the patch
source $::env(ECO_PATCH_TCL)
puts "eco: [llength $added] cells added, [llength $touched] nets touched"

# Drop the nets that the removed cells leave without pins
set dropped 0
foreach name $touched {
  set net [$block findNet $name]
  if { $net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "eco: $dropped nets left without pins removed"

# Place each new cell at the centre of the released cells it connects to,
# going over the new cells again for those that only reach other new cells
for {set pass 1} {$pass <= 4} {incr pass} {
  foreach inst $added {
    if { [$inst getPlacementStatus] != "NONE" && [$inst getPlacementStatus] != "UNPLACED" } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] == "CLOCK" || [$net isSpecial] } {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if { $peer == $inst } {
          continue
        }
        set status [$peer getPlacementStatus]
        if { $status != "NONE" && $status != "UNPLACED" } {
          lassign [$peer getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if { [llength $xs] > 0 } {
      set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
      set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}

# Legalize the new cells alone, with every released cell locked in place
# until the repairs below are legalized too
foreach inst [$block getInsts] {
  if { [info exists released([$inst getName])] && [$inst isPlaced] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# Repair the copied cones, which come from synthesis without buffers or
# sizing, on placement estimates. Only new cells and the nets that the patch
# touched may change.
foreach name $touched {
  set open($name) 1
}
foreach inst [$block getInsts] {
  if { [info exists released([$inst getName])] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { ![info exists open([$net getName])] } {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_FUNCTION_SETUP_MARGIN) -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(ECO_FUNCTION_HOLD_MARGIN) -verbose
foreach inst [$block getInsts] {
  if { ![info exists released([$inst getName])] && [lsearch -exact $added $inst] < 0 } {
    lappend added $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists released($name)] } {
    lassign $released($name) location status
    if { [$inst getLocation] != $location } {
      error "eco: released cell $name moved"
    }
    $inst setPlacementStatus $status
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
check_placement -verbose
puts "eco: [llength $added] cells after repair"
foreach inst $added {
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
}

# Unroute the touched nets, so that the router connects the new pins
foreach name $touched {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Judge the patch at global route before the detailed router runs
foreach corner $::env(CORNERS) {
  puts [format "eco global route %s: setup WNS %.1f TNS %.1f, hold WNS %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -through [get_nets -quiet eco_net_*] -format end -group_path_count 5
report_checks -path_delay min -through [get_nets -quiet eco_net_*] -format end -group_path_count 5

# Route the touched nets. A net that the router leaves open or shorted gets
# its wires taken out and is routed again, up to two more times.
set report $::env(REPORTS_DIR)/eco_function_drc.rpt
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

# Hand the changed database to the final report, which extracts it and writes the GDS
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set handle [open $::env(RESULTS_DIR)/eco_function.txt w]
puts $handle "cells_added [llength $added]"
puts $handle "nets_routed_again [llength $touched]"
close $handle
puts "eco: wrote 6_1_fill.odb"
