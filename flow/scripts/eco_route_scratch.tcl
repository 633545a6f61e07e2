# Scratch routing of the changed nets

set out $::env(ECO_ROUTE_OUT)
foreach lef $::env(ECO_ROUTE_LEFS) {
  read_lef $lef
}
read_def [file join $out edited.def]
set block [ord::get_db_block]

# Read the changed nets
set handle [open $::env(ECO_ROUTE_NETS)]
set changed {}
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    dict set changed $line 1
  }
}
close $handle

# Hold every other net as special wires of its own shapes, the clock nets
# first. The router then neither reroutes nor moves them, and global routing
# counts their shapes as blockages.
set clocks {}
set others {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend clocks $net
  } else {
    lappend others $net
  }
}
set held [concat $clocks $others]

# Keep the router out of the held nets' non-default spacing, which it does
# not see on special wires: each segment under a rule gets an obstruction,
# grown by the rule's spacing beyond the layer's own
set decoder [odb::dbWireDecoder]
set obstructions 0
foreach net $held {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  set layer NULL
  set ruled 0
  set previous {}
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set ruled 0
      set previous {}
    } elseif {$code == $odb::dbWireDecoder_RULE} {
      set ruled 1
    } elseif {$code == $odb::dbWireDecoder_VIA || $code == $odb::dbWireDecoder_TECH_VIA} {
      set layer [$decoder getLayer]
    } elseif {$code == $odb::dbWireDecoder_POINT || $code == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      set layer_rule [$rule getLayerRule $layer]
      if {$ruled && [llength $previous] && $layer_rule ne "NULL"
          && [$layer_rule getSpacing] > [$layer getSpacing]} {
        set grow [expr {[$layer_rule getWidth] / 2 + [$layer_rule getSpacing] - [$layer getSpacing]}]
        lassign $previous x0 y0
        lassign $point x1 y1
        odb::dbObstruction_create $block $layer [expr {min($x0, $x1) - $grow}] [expr {min($y0, $y1) - $grow}] \
          [expr {max($x0, $x1) + $grow}] [expr {max($y0, $y1) + $grow}]
        incr obstructions
      }
      set previous $point
    }
  }
}

set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set boxes 0
foreach net $held {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
puts "eco_route: held [llength $clocks] clock nets and [llength $others] other nets as $boxes special shapes,\
  with $obstructions obstructions for their non-default spacing"

# Take the changed nets' old wiring out. Their dont_touch keeps the router's
# antenna cure off them, since a diode would add a cell; the antennas are
# checked on the routed database instead.
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    utl::error FLW 968 "eco_route: changed net $name is missing or special in the scratch session"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setDoNotTouch 1
}

# Route the changed nets
set started [clock milliseconds]
set_routing_layers -signal $::env(ECO_ROUTE_SIGNAL_LAYERS) -clock $::env(ECO_ROUTE_CLOCK_LAYERS)
global_route -congestion_report_file [file join $out scratch_congestion.rpt]
detailed_route -output_drc [file join $out scratch_drc.rpt] -verbose 1
set seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]

# Count the violations that touch a changed net. The others lie between held
# wires and the spacing obstructions, which the routed database lacks.
set total 0
set violations 0
if {[file exists [file join $out scratch_drc.rpt]]} {
  set handle [open [file join $out scratch_drc.rpt]]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*violation type:} $line]} {
      incr total
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        if {[dict exists $changed $name] || [dict exists $changed [string map {\\ {}} $name]]} {
          incr violations
          break
        }
      }
    }
  }
  close $handle
}
if {$total != [detailed_route_num_drvs]} {
  utl::error FLW 972 "eco_route: scratch_drc.rpt lists $total violations, the router counted [detailed_route_num_drvs]"
}

# Count the changed nets that need wiring and have none
set routed 0
set unrouted {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  } else {
    incr routed
  }
}
if {[llength $unrouted]} {
  puts "eco_route: unrouted: [lrange $unrouted 0 19]"
}

write_def [file join $out scratch.def]
set handle [open [file join $out scratch.txt] w]
puts $handle "changed_nets [dict size $changed]"
puts $handle "routed_nets $routed"
puts $handle "unrouted_nets [llength $unrouted]"
puts $handle "drc_after_detailed_route $violations"
puts $handle "drc_held_wires_against_obstructions [expr {$total - $violations}]"
puts $handle "router_seconds $seconds"
close $handle
