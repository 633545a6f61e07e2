# Spare cell clusters

# Read the settings
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set dry_run [expr {[info exists ::env(SPARE_DRY_RUN)] && $::env(SPARE_DRY_RUN)}]

# Return whether two boxes {x0 y0 x1 y1} overlap
proc spare_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Read the rows
set rows {}
set site_width 0
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
if {![llength $rows]} {
  utl::error FLW 930 "spares: the block has no rows"
}
set row_spans {}
foreach row $rows {
  lassign $row y x0 x1 orient
  dict lappend row_spans $y [list $x0 $x1 $orient]
}

# Gather the obstacles: macros with their halos, fixed cells and blockages
set obstacles {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set box [$inst getBBox]
  set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master isBlock]} {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lassign $extent x0 y0 x1 y1
      set extent [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
        [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
    }
    lappend obstacles $extent
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  if {[string match $prefix* [$inst getName]]} {
    utl::error FLW 931 "spares: [$inst getName] exists already, so the spares were inserted before"
  }
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    lappend obstacles $extent
    continue
  }
  if {![regexp {^(TAPCELL|TIE)} $name]} {
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend obstacles {*}$blocked

# Give no cluster to the logic under a blockage. At the top that is the
# buffers in the channels, which the distance rule leaves out.
set free {}
foreach point $logic {
  lassign $point x y
  set inside 0
  foreach box $blocked {
    if {[spare_overlap [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $box]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    lappend free $point
  }
}
utl::info FLW 940 "spares: [expr {[llength $logic] - [llength $free]}] logic cells under blockages get no cluster"
set logic $free

# Read the vertical supply straps whose vias drop to the rails
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ni $::env(SPARE_STRAP_LAYERS)} {
        continue
      }
      if {[$wire getDY] > [$wire getDX]} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set straps [lsort -integer -unique -index 0 $straps]
utl::info FLW 932 "spares: [llength $rows] rows, [llength $obstacles] obstacles, [llength $straps] strap segments, [llength $logic] logic cells"

# Merge the strap spans into gaps between them
set spans {}
foreach strap $straps {
  lassign $strap x0 x1
  if {[llength $spans] && $x0 <= [lindex $spans end 1]} {
    lset spans end 1 [expr {max([lindex $spans end 1], $x1)}]
  } else {
    lappend spans [list $x0 $x1]
  }
}
set core [$block getCoreArea]
set gaps {}
set left [$core xMin]
foreach span [concat $spans [list [list [$core xMax] [$core xMax]]]] {
  lassign $span x0 x1
  set start [expr {$left + ($site_width - ($left - [$core xMin]) % $site_width) % $site_width}]
  if {$x0 - $start >= 2 * $site_width} {
    lappend gaps [list $start $x0]
  }
  set left $x1
}

# Read the cluster contents
set contents {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] cell count
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 933 "spares: SPARE_CELLS names $cell, which no library holds"
  }
  lappend contents [list $master $count]
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
if {$tie_master eq "NULL"} {
  utl::error FLW 934 "spares: no tie cell $::env(SPARE_TIE_CELL)"
}
set tie_fanout $::env(SPARE_TIE_FANOUT)
set clocks $::env(SPARE_CLOCKS)

# Name a spare's kind after its cell, without drive and Vt
proc spare_kind {master} {
  regexp {^([A-Z]+[0-9]*)} [$master getName] -> kind
  return [string tolower $kind]
}

# Count the inputs that a cluster ties
proc spare_inputs {master} {
  set count 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] eq "SIGNAL" && [$pin getIoType] eq "INPUT" && [$pin getName] ne "CLK"} {
      incr count
    }
  }
  return $count
}

# Sum the logic of each tile
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($pitch)))}]
set tiles {}
foreach point $logic {
  lassign $point x y
  set column [expr {($x - [$core xMin]) / $pitch}]
  set line [expr {($y - [$core yMin]) / $pitch}]
  set key [expr {$line * $columns + $column}]
  if {[dict exists $tiles $key]} {
    lassign [dict get $tiles $key] count sum_x sum_y
  } else {
    lassign {0 0 0} count sum_x sum_y
  }
  dict set tiles $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

# Lay out one cluster from a corner in a gap, row by row upwards; return each
# cell's box and orientation, or {} where a row is missing or a box is taken
proc spare_layout {masters x0 x1 y0 row_spans row_height obstacles} {
  set boxes {}
  set x $x0
  set y $y0
  foreach master $masters {
    set width [$master getWidth]
    if {$x + $width > $x1} {
      set x $x0
      incr y $row_height
    }
    if {$x + $width > $x1 || ![dict exists $row_spans $y]} {
      return {}
    }
    set box [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
    set orient ""
    foreach span [dict get $row_spans $y] {
      lassign $span row_x0 row_x1 row_orient
      if {$x >= $row_x0 && $x + $width <= $row_x1} {
        set orient $row_orient
      }
    }
    if {$orient eq ""} {
      return {}
    }
    foreach obstacle $obstacles {
      if {[spare_overlap $box $obstacle]} {
        return {}
      }
    }
    lappend boxes [concat $box $orient]
    set x [expr {$x + $width}]
  }
  return $boxes
}

# Aim a cluster at the centre of the logic of each tile that holds enough of it,
# so that the grid follows the logic
set targets {}
foreach key [lsort -integer [dict keys $tiles]] {
  lassign [dict get $tiles $key] count sum_x sum_y
  if {$count >= $::env(SPARE_TILE_CELLS)} {
    lappend targets [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [lindex $clocks 0]]
  }
}

# Give each further clock its flops in the cluster nearest its port's loads
foreach clock [lrange $clocks 1 end] {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 936 "spares: SPARE_CLOCKS names $clock, which is no connected port"
  }
  set sum_x 0
  set sum_y 0
  set loads [[$port getNet] getITerms]
  foreach pin $loads {
    set box [[$pin getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$sum_x / max(1, [llength $loads])}]
  set y [expr {$sum_y / max(1, [llength $loads])}]
  set distances [lmap target $targets {expr {abs([lindex $target 0] - $x) + abs([lindex $target 1] - $y)}}]
  set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  lset targets $nearest 2 [concat [lindex $targets $nearest 2] $clock]
}

# Plan the clusters, tile by tile from the bottom left
set plan {}
set taken {}
set number 0
foreach target $targets {
  lassign $target target_x target_y target_clocks
  set name [format "c%02d" $number]

  # List the cells: the contents with each clock's flops, then the ties
  set cells {}
  foreach clock $target_clocks {
    foreach item $contents {
      lassign $item master count
      if {[string match SDF* [$master getName]]} {
        lappend cells {*}[lrepeat $count [list $master $clock]]
      } elseif {$clock eq [lindex $clocks 0]} {
        lappend cells {*}[lrepeat $count [list $master ""]]
      }
    }
  }
  set inputs 0
  foreach cell $cells {
    incr inputs [spare_inputs [lindex $cell 0]]
  }
  set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
  lappend cells {*}[lrepeat $ties [list $tie_master ""]]
  set masters [lmap cell $cells {lindex $cell 0}]

  # Try each gap and row near the target, and keep the nearest spot
  set best {}
  set best_cost 0
  foreach gap $gaps {
    lassign $gap gap_x0 gap_x1
    if {abs(($gap_x0 + $gap_x1) / 2 - $target_x) > $pitch} {
      continue
    }
    set near {}
    foreach obstacle [concat $obstacles $taken] {
      if {[lindex $obstacle 0] < $gap_x1 && [lindex $obstacle 2] > $gap_x0} {
        lappend near $obstacle
      }
    }
    foreach y [dict keys $row_spans] {
      if {abs($y - $target_y) > $pitch} {
        continue
      }
      set boxes [spare_layout $masters $gap_x0 $gap_x1 $y $row_spans $row_height $near]
      if {![llength $boxes]} {
        continue
      }
      set x_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
      set x_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
      set extent [list $x_min $y $x_max [lindex $boxes end 3]]
      set cost [expr {abs(($x_min + $x_max) / 2 - $target_x) + abs(($y + [lindex $extent 3]) / 2 - $target_y)}]
      if {![llength $best] || $cost < $best_cost} {
        set best [list $extent $boxes]
        set best_cost $cost
      }
    }
  }
  if {![llength $best]} {
    utl::error FLW 935 "spares: no free spot for a cluster near ([expr {$target_x / double($dbu)}], [expr {$target_y / double($dbu)}]) um"
  }
  lassign $best extent boxes
  lappend taken $extent
  lappend plan [list $name $cells $boxes $extent]
  incr number
}

# Write the plan
set plan_file $::env(SPARE_PLAN)
file mkdir [file dirname $plan_file]
set out [open $plan_file w]
puts $out "# Spare cluster plan, generated by flow/scripts/spare_cells.tcl: cluster, centre x and y (um), cells"
foreach cluster $plan {
  lassign $cluster name cells boxes extent
  lassign $extent x0 y0 x1 y1
  puts $out [format "%s %.3f %.3f %d" $name [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] [llength $cells]]
}
close $out
utl::info FLW 937 "spares: [llength $plan] clusters planned on a [expr {$pitch / double($dbu)}] um grid, plan in $plan_file"
if {$dry_run} {
  return
}

# Make a tie net driven by a new tie cell
proc spare_tie {block master name box} {
  set tie [odb::dbInst_create $block $master $name]
  $tie setOrient [lindex $box 4]
  $tie setLocation [lindex $box 0] [lindex $box 1]
  $tie setPlacementStatus FIRM
  set net [odb::dbNet_create $block "${name}_net"]
  foreach pin [$tie getITerms] {
    if {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  return $net
}

# Insert each cluster
set inserted 0
set flops 0
set kept {}
foreach cluster $plan {
  lassign $cluster name cells boxes extent
  set counters {}
  set gates {}
  set tie_boxes {}
  foreach cell $cells box $boxes {
    lassign $cell master clock
    if {$master eq $tie_master} {
      lappend tie_boxes $box
      continue
    }
    set kind [spare_kind $master]
    dict incr counters $kind
    set inst [odb::dbInst_create $block $master [format "%s%s_%s_%d" $prefix $name $kind [dict get $counters $kind]]]
    $inst setOrient [lindex $box 4]
    $inst setLocation [lindex $box 0] [lindex $box 1]

    # Fix the cell, so that the legalizer moves the placed logic around the
    # cluster and no later step moves the spare's base layers
    $inst setPlacementStatus FIRM
    lappend gates [list $inst $clock]
  }

  # Tie each input low through the cluster's own tie cells, at most SPARE_TIE_FANOUT loads a tie
  set tie_index 0
  set tie_net ""
  set tie_load 0
  foreach gate $gates {
    lassign $gate inst clock
    foreach pin [$inst getITerms] {
      set mterm [$pin getMTerm]
      if {$clock ne "" && [$mterm getName] eq "CLK"} {
        $pin connect [[$block findBTerm $clock] getNet]
        continue
      }
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {$tie_net eq "" || $tie_load >= $tie_fanout} {
        incr tie_index
        set tie_net [spare_tie $block $tie_master [format "%s%s_tielo_%d" $prefix $name $tie_index] \
          [lindex $tie_boxes [expr {$tie_index - 1}]]]
        lappend kept $tie_net [$block findInst [format "%s%s_tielo_%d" $prefix $name $tie_index]]
        set tie_load 0
      }
      $pin connect $tie_net
      incr tie_load
    }

    # Keep the gates as they are. A flop stays free, because the tree builder
    # stops on a dont_touch sink (ODB-0370).
    if {$clock ne ""} {
      incr flops
    } else {
      lappend kept $inst
    }
    incr inserted
  }
  incr inserted $tie_index
}

# Join the spares to the supplies, then keep the gates, ties and tie nets as they are
global_connect
foreach object $kept {
  $object setDoNotTouch 1
}
utl::info FLW 939 "spares: $inserted cells in [llength $plan] clusters, $flops of them flops, ties with at most $tie_fanout loads"
