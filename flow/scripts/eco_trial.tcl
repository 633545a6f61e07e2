# Trial of a metal-only change at global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Endpoints that the change moves, read from the edit script
set endpoints {}
set stream [open $::env(ECO_EDIT_TCL)]
while { [gets $stream line] >= 0 } {
  if { [regexp {^eco_move \$block \{([^\}]+)\} D } $line -> instance] } {
    set pin [get_pins -quiet "$instance/D"]
    if { $pin == "" } { error "no pin $instance/D" }
    lappend endpoints $pin
  }
}
close $stream
set changed_nets [split [string trim [read [open $::env(ECO_NETS)]]] "\n"]

# Slack at a pin, or none where no path ends there (a spare's tied input)
proc trial_slack { pin delay corner } {
  set path [find_timing_paths -to $pin -path_delay $delay -corner $corner]
  if { $path == "" } {
    return none
  }
  return [format %.1f [get_property [lindex $path 0] slack]]
}

# Worst slack from a core's insert pins into a group of flops
proc trial_from_pins { core pins delay corner } {
  if { $pins == "" } {
    return none
  }
  set path [find_timing_paths -from [get_ports core${core}_insert_*] -to $pins -path_delay $delay -corner $corner]
  if { $path == "" } {
    return none
  }
  return [format %.1f [get_property [lindex $path 0] slack]]
}

proc trial_flops { prefix pattern } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [string first $prefix $name] == 0 && [string match $pattern $name] } {
      lappend pins [get_pins "[$inst getName]/D"]
    }
  }
  return $pins
}

proc trial_report { label endpoints } {
  foreach core {0 1 2 3} {
    set requests [trial_flops "g_insert\\\[$core\\\]" *.u_buffer.head_request*]
    set flags {}
    foreach pin $endpoints {
      if { [string match spare_* [get_full_name $pin]] } {
        lappend flags $pin
      }
    }
    puts "trial $label core $core pins to head_request: setup [trial_from_pins $core $requests max slow],\
 hold [trial_from_pins $core $requests min fast]"
    puts "trial $label core $core pins to spare flops: setup [trial_from_pins $core $flags max slow],\
 hold [trial_from_pins $core $flags min fast]"
  }
  foreach corner $::env(CORNERS) {
    puts [format "trial %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
  foreach pin $endpoints {
    set setup [trial_slack $pin max slow]
    set hold [trial_slack $pin min fast]
    puts "trial $label endpoint [get_full_name $pin]: setup $setup, hold $hold"
  }
}

# Released parasitics
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
trial_report released $endpoints
report_checks -path_delay max -corner slow -group_path_count 10 -format end

# The change, its nets routed globally, every other net on its released parasitics
global_route -start_incremental
source $::env(ECO_EDIT_TCL)
foreach name $changed_nets {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_trial_congestion.rpt
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_KEPT_SPEF)
}
set endpoints {}
set stream [open $::env(ECO_EDIT_TCL)]
while { [gets $stream line] >= 0 } {
  if { [regexp {^eco_move \$block \{([^\}]+)\} D } $line -> instance] } {
    set pin [get_pins -quiet "$instance/D"]
    if { $pin == "" } { error "no pin $instance/D" }
    lappend endpoints $pin
  }
}
close $stream
trial_report changed $endpoints
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -through [get_nets eco_*] -group_path_count 20 -format end
report_checks -path_delay min -corner fast -through [get_nets eco_*] -group_path_count 20 -format end
report_checks -path_delay max -corner slow -through [get_nets eco_*] -group_path_count 3
report_check_types -max_slew -max_capacitance -violators

if { [info exists ::env(ECO_TRIAL_EXTRA)] && $::env(ECO_TRIAL_EXTRA) ne "" } {
  source $::env(ECO_TRIAL_EXTRA)
}
