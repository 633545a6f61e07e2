# Timing of one level, corner and mode under a set of constraints

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "handoff_sdc_check: $name is not set"
  exit 2
}

proc require {what path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "handoff_sdc_check: missing $what $path"
    exit 2
  }
  return $path
}

set top [setting HANDOFF_SDC_TOP]
set lefs [lmap lef [setting HANDOFF_SDC_LEFS none] {if {$lef eq "none"} continue; require LEF $lef}]
set libraries [lmap lib [setting HANDOFF_SDC_LIBS] {require library $lib}]
set netlist [require netlist [setting HANDOFF_SDC_NETLIST]]
set spef [require SPEF [setting HANDOFF_SDC_SPEF]]
set procedures [setting HANDOFF_SDC_PROCEDURES none]
set root [setting HANDOFF_SDC_ROOT]
set sdc_files [lmap sdc [setting HANDOFF_SDC_FILES] {require SDC [file join $root $sdc]}]
set facts [open [setting HANDOFF_SDC_OUT] w]
set written [file normalize [setting HANDOFF_SDC_WRITTEN]]

proc emit {args} {
  puts $::facts [join $args \t]
}

# Read the design
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libraries {
  read_liberty $lib
}
read_verilog $netlist
link_design $top
read_spef $spef

# Take the reference pins that sign-off's own session chose, where they are given
# The SDC sources the procedures file and so defines the procedure again, so it is
# replaced after every source.
set pins [setting HANDOFF_SDC_PINS none]
if {$pins ne "none"} {
  proc ::at_mean_arrival_signoff {clock} {
    if {![dict exists $::pins $clock]} {
      puts "handoff_sdc_check: sign-off's constraints name no reference pin for $clock"
      exit 2
    }
    return [list -clock $clock -reference_pin [get_pins [dict get $::pins $clock]]]
  }
  proc ::handoff_replace {args} {
    if {[info commands ::at_mean_arrival] ne "" && [info body ::at_mean_arrival] ne [info body ::at_mean_arrival_signoff]} {
      rename ::at_mean_arrival {}
      proc ::at_mean_arrival {clock} [info body ::at_mean_arrival_signoff]
    }
  }
  trace add execution ::source leave ::handoff_replace
}

# Leave the released ports without case analysis, as the delivered files do
set released [setting HANDOFF_SDC_RELEASE none]
if {$released ne "none"} {
  rename ::set_case_analysis ::handoff_set_case_analysis
  proc ::set_case_analysis {value objects} {
    set names [lmap object $objects { get_full_name $object }]
    set held [lmap name $names { if {$name in $::released} { set name } else continue }]
    if {![llength $held]} {
      return [::handoff_set_case_analysis $value $objects]
    }
    if {[llength $held] != [llength $names]} {
      puts "handoff_sdc_check: the case analysis on $names holds other ports beside $held"
      exit 2
    }
    foreach name $held {
      emit released $name $value
    }
  }
}

# Read the constraints, with the procedures after the tree where they are wanted
if {$procedures ne "none"} {
  source [require "procedures file" $procedures]
  set ::clock_tree_built 1
}
cd $root
foreach sdc $sdc_files {
  source $sdc
}

# Time as sign-off does
# Read the parasitics again, because a load set after the procedure has run is
# otherwise timed on the reduced model of the first reading.
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef

# Write the constraints as the timer holds them
write_sdc -no_timestamp -digits 6 $written
emit written $written

# Report unconstrained endpoints and other setup faults
sta::redirect_string_begin
check_setup -verbose
set text [sta::redirect_string_end]
foreach line [split $text \n] {
  if {[string trim $line] ne ""} {
    emit setup [string trim $line]
  }
}
emit setup_done

# Report the unconstrained endpoints on their own, in every mode and at every corner
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
foreach line [split $text \n] {
  if {[string trim $line] ne ""} {
    emit unconstrained [string trim $line]
  }
}
emit unconstrained_done

# Report the worst slack through every port and of the whole level
proc slack {value} {
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  emit port [get_full_name $port] $direction [slack [get_property $port slack_max]] [slack [get_property $port slack_min]]
}
emit worst max [slack [sta::time_sta_ui [sta::worst_slack_cmd max]]]
emit worst min [slack [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Report whether each clock gate passes a rising edge, and the registers behind it
proc out_edges {pin} {
  set edges {}
  foreach vertex [$pin vertices] {
    set iterator [$vertex out_edge_iterator]
    while {[$iterator has_next]} {
      lappend edges [$iterator next]
    }
    $iterator finish
  }
  return $edges
}
foreach {cell clock_pin out_pin} [setting HANDOFF_SDC_GATES none] {
  if {$cell eq "none"} break
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name == $cell" *] {
    set out [$gate find_pin $out_pin]
    set passes 0
    set holding {}
    foreach edge [out_edges [$gate find_pin $clock_pin]] {
      if {[$edge to_pin] ne $out} continue
      if {[$edge is_disabled_constant] || [$edge is_disabled_cond_default] || [$edge is_disabled_constraint]} {
        lappend holding {*}[lmap pin [$edge disabled_constant_pins] { get_full_name $pin }]
      } elseif {"rise" in [lmap arc [$edge timing_arcs] { $arc to_edge_name }]} {
        set passes 1
      }
    }
    emit gate [get_full_name $gate] [expr {$passes ? "passes" : "blocked"}] [join [lsort -unique $holding]]
    foreach pin [get_fanout -from $out -flat -trace_arcs all] {
      if {[get_property $pin is_register_clock]} {
        emit behind [get_full_name $gate] [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
}

# Report the slack of every endpoint, in ps, as sign-off lists them
if {[setting HANDOFF_SDC_ENDPOINTS no] eq "yes"} {
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
      set value [$end slack]
      if {abs($value) > 1e-3} continue
      set start [get_full_name [get_property $end startpoint]]
      emit endpoint $side [$end check_role] [get_full_name [$end pin]] [format %.3f [expr {$value * 1e12}]] $start
    }
  }
}

emit end
close $facts
puts "handoff_sdc_check: done"
