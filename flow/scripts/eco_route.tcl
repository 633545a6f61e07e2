# ECO routing of the changed nets

set started [clock milliseconds]
set scripts [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $scripts]]
foreach name {ECO_ROUTE_DB ECO_ROUTE_NETS ECO_ROUTE_OUT ECO_ROUTE_THREADS ECO_ROUTE_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 960 "eco_route: $name is not set"
  }
}
set out [file normalize $::env(ECO_ROUTE_OUT)]
set threads $::env(ECO_ROUTE_THREADS)
set ::env(ECO_ROUTE_OUT) $out
file mkdir $out
foreach name {edited.def scratch.def scratch.txt spliced.def routed.odb routed.def final.txt summary.txt} {
  file delete -force [file join $out $name]
}
source [file join $scripts eco_route_attributes.tcl]

proc eco_route_seconds {since} {
  return [format %.1f [expr {([clock milliseconds] - $since) / 1000.0}]]
}

# Run a stage in a session of its own, with its log beside the results
proc eco_route_session {name command} {
  set since [clock milliseconds]
  set log [file join $::out $name.log]
  if {[catch {exec {*}$command > $log 2>@1} message]} {
    puts [exec tail -20 $log]
    utl::error FLW 961 "eco_route: the $name stage failed, see $log"
  }
  set seconds [eco_route_seconds $since]
  puts "eco_route: $name took $seconds s"
  return $seconds
}

# Read the edited database and the changed nets
read_db $::env(ECO_ROUTE_DB)
set block [ord::get_db_block]
set handle [open $::env(ECO_ROUTE_NETS)]
set names {}
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {[lsearch -exact $names $line] >= 0} {
    utl::error FLW 962 "eco_route: $::env(ECO_ROUTE_NETS) names $line twice"
  }
  set net [$block findNet $line]
  if {$net eq "NULL"} {
    utl::error FLW 963 "eco_route: changed net $line is not in the edited database"
  }
  if {[$net isSpecial]} {
    utl::error FLW 964 "eco_route: changed net $line is a special net"
  }
  lappend names $line
}
close $handle
if {![llength $names]} {
  utl::error FLW 965 "eco_route: $::env(ECO_ROUTE_NETS) names no net"
}
puts "eco_route: [llength $names] changed nets in $::env(ECO_ROUTE_NETS)"

# Pass the routing layers on, since DEF does not carry them
set tech [$block getTech]
proc eco_route_layer {tech level} {
  return [[$tech findRoutingLayer $level] getName]
}
set low [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
if {$low < 1 || $high < $low} {
  utl::error FLW 966 "eco_route: the edited database has no routing layers set"
}
set ::env(ECO_ROUTE_SIGNAL_LAYERS) "[eco_route_layer $tech $low]-[eco_route_layer $tech $high]"
set clock_low [$block getMinLayerForClock]
set clock_high [$block getMaxLayerForClock]
if {$clock_low < 1 || $clock_high < $clock_low} {
  set ::env(ECO_ROUTE_CLOCK_LAYERS) $::env(ECO_ROUTE_SIGNAL_LAYERS)
} else {
  set ::env(ECO_ROUTE_CLOCK_LAYERS) "[eco_route_layer $tech $clock_low]-[eco_route_layer $tech $clock_high]"
}
puts "eco_route: signal layers $::env(ECO_ROUTE_SIGNAL_LAYERS), clock layers $::env(ECO_ROUTE_CLOCK_LAYERS)"

# Note the flags that DEF does not carry, and write the edited database as DEF
eco_route_write_attributes $block [file join $out attributes.txt]
write_def [file join $out edited.def]
set session [list [info nameofexecutable] -no_splash -threads $threads -exit]

# Route the changed nets in a scratch session. Routed in place, they would
# move their neighbours and the clock trunks, whatever their wire type or
# dont_touch, so the session holds every other net as special wires. It
# reads the DEF, because the same work on a database read from .odb crashed.
set scratch_seconds [eco_route_session scratch [concat $session [file join $scripts eco_route_scratch.tcl]]]

# Splice their wiring into the edited DEF
eco_route_session splice [list python3 [file join $root scripts def_splice.py] \
  --edited [file join $out edited.def] --routed [file join $out scratch.def] \
  --nets $::env(ECO_ROUTE_NETS) --output [file join $out spliced.def]]

# Read the spliced DEF into the routed database and check it
eco_route_session final [concat $session [file join $scripts eco_route_final.tcl]]

# Report
set summary {}
foreach name {scratch final} {
  set handle [open [file join $out $name.txt]]
  append summary [read $handle]
  close $handle
}
append summary "scratch_seconds $scratch_seconds\n"
append summary "total_seconds [eco_route_seconds $started]\n"
set handle [open [file join $out summary.txt] w]
puts -nonewline $handle $summary
close $handle
foreach line [split [string trim $summary] \n] {
  puts "eco_route: $line"
}

# Fail on what the database must not carry, after the report is written
set failed {}
foreach line [split [string trim $summary] \n] {
  lassign $line key value
  if {$key in {unrouted_nets drc_after_detailed_route drc_routed_database antenna_violations} && $value != 0} {
    lappend failed "$key $value"
  }
}
if {[llength $failed]} {
  utl::error FLW 967 "eco_route: [join $failed {, }]; see $out"
}
puts "eco_route: wrote [file join $out routed.odb] and [file join $out routed.def]"
