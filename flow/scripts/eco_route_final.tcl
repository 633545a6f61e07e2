# Routed database of the ECO

set out $::env(ECO_ROUTE_OUT)
source [file join [file dirname [info script]] eco_route_attributes.tcl]
foreach lef $::env(ECO_ROUTE_LEFS) {
  read_lef $lef
}
read_def [file join $out spliced.def]
set block [ord::get_db_block]

# Give it what DEF does not carry, and compare with the edited database
set expected [eco_route_restore_attributes $block [file join $out attributes.txt]]
set found [eco_route_attributes $block]
eco_route_write_attributes $block [file join $out attributes_routed.txt]
if {$found ne $expected} {
  set differences 0
  foreach line $found {
    if {[lsearch -exact -sorted $expected $line] < 0} {
      if {[incr differences] <= 10} {
        puts "eco_route: not in the edited database: $line"
      }
    }
  }
  utl::error FLW 969 "eco_route: the routed database differs from the edited one beyond wiring\
    ([llength $expected] lines against [llength $found], $differences new)"
}
puts "eco_route: [llength $found] cell, net and layer attributes as in the edited database"

write_db [file join $out routed.odb]
write_def [file join $out routed.def]

# Check the whole layout's rules. The check stores its markers, so it comes
# after the database is written.
drt::check_drc -output_file [file join $out routed_drc.rpt]
set handle [open [file join $out routed_drc.rpt]]
set report [read $handle]
close $handle
set violations [regexp -all -line {^\s*violation type:} $report]
if {$violations == 0 && [string trim $report] ne ""} {
  utl::error FLW 971 "eco_route: routed_drc.rpt holds no violation that the step can count"
}
set summary [list "drc_routed_database $violations"]

# Check the antennas where the technology LEF has rules for them. A diode
# would add a cell, so a violation is reported and never repaired here.
set rules 0
foreach layer [[$block getTech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr rules
  }
}
if {$rules} {
  lappend summary "antenna_violations [check_antennas -report_file [file join $out antenna.rpt]]"
} else {
  lappend summary "antenna_check skipped, since no layer of the technology LEF has an antenna rule"
}

set handle [open [file join $out final.txt] w]
puts $handle [join $summary \n]
close $handle
