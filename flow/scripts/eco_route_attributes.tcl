# Database attributes beyond DEF

# Return the layers, global connections, cells and nets, one line each, with
# the flags that a database read from DEF loses
proc eco_route_attributes {block} {
  set lines [list [list layers [$block getMinRoutingLayer] [$block getMaxRoutingLayer] \
    [$block getMinLayerForClock] [$block getMaxLayerForClock]]]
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

# Give a database read from DEF the layers, global connections, fixed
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
