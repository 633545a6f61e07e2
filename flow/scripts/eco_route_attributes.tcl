# Database attributes beyond DEF

# Return the layers, global connections, cells and nets, one line each, with
# the flags and values that a database read from LEF and DEF loses
proc eco_route_attributes {block} {
  set lines [list [list layers [$block getMinRoutingLayer] [$block getMaxRoutingLayer] \
    [$block getMinLayerForClock] [$block getMaxLayerForClock]]]
  foreach layer [[$block getTech] getLayers] {
    lappend lines [list layer_rc [$layer getName] [$layer getResistance] [$layer getCapacitance] \
      [$layer getEdgeCapacitance]]
  }
  foreach connect [$block getGlobalConnects] {
    if {[$connect getRegion] ne "NULL"} {
      utl::error FLW 970 "eco_route: a global connection to [[$connect getNet] getName] holds a region"
    }
    lappend lines [list global_connect [[$connect getNet] getName] [$connect getInstPattern] [$connect getPinPattern]]
  }
  foreach inst [$block getInsts] {
    lappend lines [list inst [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] \
      [$inst getOrient] {*}[$inst getLocation] [$inst isDoNotTouch] [$inst getSourceType]]
  }
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    lappend lines [list net [$net getName] [$net getSigType] [$net isSpecial] [$net isDoNotTouch] \
      [expr {$rule eq "NULL" ? "-" : [$rule getName]}]]
  }
  return [lsort $lines]
}

proc eco_route_write_attributes {block path} {
  set handle [open $path w]
  puts $handle [join [eco_route_attributes $block] \n]
  close $handle
}

# Give a database read from LEF and DEF the routing layers, the layers' RC
# values (set_layer_rc on M8 and M9 among them), global connections, fixed
# states and dont_touch flags of the written lines. What is missing is left
# for the comparison to find.
proc eco_route_restore_attributes {block path} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  foreach line $lines {
    switch [lindex $line 0] {
      layers {
        lassign $line - low high clock_low clock_high
        $block setMinRoutingLayer $low
        $block setMaxRoutingLayer $high
        $block setMinLayerForClock $clock_low
        $block setMaxLayerForClock $clock_high
      }
      layer_rc {
        lassign $line - name resistance capacitance edge
        set layer [[$block getTech] findLayer $name]
        if {$layer ne "NULL"} {
          $layer setResistance $resistance
          $layer setCapacitance $capacitance
          $layer setEdgeCapacitance $edge
        }
      }
      global_connect {
        lassign $line - name instances pins
        set net [$block findNet $name]
        if {$net ne "NULL"} {
          $block addGlobalConnect NULL $instances $pins $net 0
        }
      }
      inst {
        set inst [$block findInst [lindex $line 1]]
        if {$inst eq "NULL"} {
          continue
        }
        # DEF writes LOCKED and FIRM both as FIXED, and reads FIXED as FIRM
        set status [lindex $line 3]
        if {$status in {LOCKED FIRM} && [$inst getPlacementStatus] in {LOCKED FIRM}} {
          $inst setPlacementStatus $status
        }
        if {[lindex $line 7]} {
          $inst setDoNotTouch 1
        }
      }
      net {
        set net [$block findNet [lindex $line 1]]
        if {$net ne "NULL" && [lindex $line 4]} {
          $net setDoNotTouch 1
        }
      }
    }
  }
  return $lines
}
