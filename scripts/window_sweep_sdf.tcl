# Routed top delays for the window sweep

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "window_sweep_sdf: $name is not set"
    exit 2
  }
  return $::env($name)
}

# Stop at a missing input, so that no delay comes from part of the design
proc require {what path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "window_sweep_sdf: missing $what $path"
    exit 2
  }
  return $path
}

# Read the libraries, the bank's view and the netlist
foreach lib [setting SWEEP_LIBS] {
  read_liberty [require library $lib]
}
read_liberty [require "bank view" [setting SWEEP_BANK_VIEW]]
read_verilog [require netlist [setting SWEEP_NETLIST]]
link_design [setting SWEEP_TOP]

# Read the functional constraints and the routed parasitics
foreach sdc [setting SWEEP_SDC] {
  read_sdc [require constraints $sdc]
}
read_spef [require parasitics [setting SWEEP_SPEF]]

# Propagate the clocks, so that the routed trees' cells are timed with their real slews
set_propagated_clock [all_clocks]

# Fail on a driver that the extraction left out
# A driver whose net has no load is never extracted, so it is counted apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found } $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    continue
  }
  # An output left open, as on every spare cell and some full adders, has no net and counts as unloaded
  if {[catch {get_nets -of_objects $driver} driver_net] || $driver_net in {"" NULL}} {
    incr unloaded
    continue
  }
  with_output_to_variable net_report { report_net $driver_net }
  if {[regexp {Number of loads: 0\M} $net_report]} {
    incr unloaded
  } else {
    incr unannotated
    puts "window_sweep_sdf: unannotated $name"
  }
}
puts "window_sweep_sdf: annotation unannotated $unannotated unloaded $unloaded"
if {$unannotated > 0} {
  exit 2
}

# Write the delays, with enough digits for a sweep step of a few picoseconds
set sdf [setting SWEEP_SDF]
write_sdf -digits 4 -no_timestamp $sdf
puts "window_sweep_sdf: wrote $sdf ([file size $sdf] bytes)"
exit 0
