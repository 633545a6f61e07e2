# Port delay references of the hand-off constraints

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff_sdc: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc require {what path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "handoff_sdc: missing $what $path"
    exit 2
  }
  return $path
}

set top [setting HANDOFF_SDC_TOP]
set lefs [lmap lef [setting HANDOFF_SDC_LEFS] {require LEF $lef}]
set libraries [lmap lib [setting HANDOFF_SDC_LIBS] {require library $lib}]
set netlist [require netlist [setting HANDOFF_SDC_NETLIST]]
set spef [require SPEF [setting HANDOFF_SDC_SPEF]]
set procedures [require "procedures file" [setting HANDOFF_SDC_PROCEDURES]]
set root [setting HANDOFF_SDC_ROOT]
set sdc_files [lmap sdc [setting HANDOFF_SDC_FILES] {require SDC [file join $root $sdc]}]
set answers [open [setting HANDOFF_SDC_OUT] w]

# Read the design with its LEFs as sign-off does
# The procedures file leaves the clock pins of LEF blocks out of the mean, and it
# can tell a block only from the database, so this must run in openroad.
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libraries {
  read_liberty $lib
}
read_verilog $netlist
link_design $top
read_spef $spef

# Record each answer of the procedure
# The SDC sources the procedures file again and so replaces any wrapper, so the
# trace is put back after every source.
namespace eval ::handoff {}
proc ::handoff::answered {command code result operation} {
  if {$code != 0} {
    return
  }
  set clock [lindex $command 1]
  set words {}
  foreach {key value} $result {
    if {$key eq "-reference_pin"} {
      set value [get_full_name $value]
    }
    lappend words $key $value
  }
  puts $::answers [join [list answer $clock $words] \t]
  flush $::answers
}
proc ::handoff::watch {args} {
  if {[info commands ::at_mean_arrival] ne "" && [trace info execution ::at_mean_arrival] eq ""} {
    trace add execution ::at_mean_arrival leave ::handoff::answered
  }
}
trace add execution ::source leave ::handoff::watch

# Source the procedures and the project's constraints after the tree
source $procedures
set ::clock_tree_built 1
cd $root
foreach sdc $sdc_files {
  source $sdc
}

puts $answers end
close $answers
puts "handoff_sdc: done"
