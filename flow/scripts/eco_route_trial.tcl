# Trial wiring of spare cells

set prefix $::env(SPARE_PREFIX)
set size $::env(ECO_TRIAL_SIZE)

read_db $::env(ECO_TRIAL_DB_IN)
set block [ord::get_db_block]

# Choose the clusters and each cluster's hookups. The edit only exercises
# the ECO route: each spare gate takes its inputs off the tie cells onto
# nearby logic nets and drives the D pin of a free spare flop or a load
# moved off a logic net.
if {$size eq "small"} {
  set clusters {c05}
  set hookups {{inv_1 to_flop sdfh_1}}
} elseif {$size eq "large"} {
  set clusters {}
  foreach inst [$block getInsts] {
    if {[regexp "^${prefix}(c\\d+)_tielo_1\$" [$inst getName] -> cluster]} {
      lappend clusters $cluster
    }
  }
  set clusters [lsort $clusters]
  set hookups {{inv_1 to_flop sdfh_1} {nand2_1 move_load}}
} else {
  utl::error FLW 980 "eco trial: ECO_TRIAL_SIZE is small or large, not $size"
}

proc trial_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the logic nets that may take a new load: one driver in a logic
# cell, loads only in logic cells, no port, no clock and no spare
set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
      || [string match $prefix* [$net getName]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads {}
  set usable 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match $prefix* [$inst getName]] || [$inst isDoNotTouch]} {
      set usable 0
      break
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend loads $iterm
    } else {
      set usable 0
    }
  }
  if {$usable && $driver ne "" && [llength $loads]} {
    lassign [trial_center [$driver getInst]] x y
    lappend candidates [list $net $x $y [llength $loads]]
  }
}
puts "eco trial: [llength $candidates] logic nets can take a load"

set changed {}
set taken {}
set new_nets 0

proc trial_touch {net} {
  if {[lsearch -exact $::changed [$net getName]] < 0} {
    lappend ::changed [$net getName]
  }
}

# Return the nearest logic net not yet used, with at least the given loads
proc trial_nearest {inst min_loads} {
  lassign [trial_center $inst] x y
  set best ""
  set best_distance 0
  foreach candidate $::candidates {
    lassign $candidate net nx ny loads
    if {$loads < $min_loads || [dict exists $::taken [$net getName]]} {
      continue
    }
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 981 "eco trial: no free logic net near [$inst getName]"
  }
  dict set ::taken [$best getName] 1
  return $best
}

# Move a pin to a net, with the dont_touch of the spare and its tie net
# lifted meanwhile
proc trial_connect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL"} {
      lappend held $object [$object isDoNotTouch]
      $object setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    trial_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  trial_touch $net
  foreach {object flag} $held {
    $object setDoNotTouch $flag
  }
}

proc trial_new_net {} {
  set name "eco_trial_net_$::new_nets"
  incr ::new_nets
  return [odb::dbNet_create $::block $name]
}

proc trial_find {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 982 "eco trial: no cell $name"
  }
  return $inst
}

# Wire each cluster. A moved load goes behind the spare, which then takes
# the load's old net on its first input.
foreach cluster $clusters {
  foreach hookup $hookups {
    lassign $hookup gate kind flop
    set spare [trial_find $prefix${cluster}_$gate]
    set logic ""
    if {$kind eq "move_load"} {
      set logic [trial_nearest $spare 2]
    }
    set output ""
    set first [expr {$logic ne ""}]
    foreach iterm [$spare getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set output $iterm
      } elseif {$first} {
        set first 0
        trial_connect $iterm $logic
      } else {
        trial_connect $iterm [trial_nearest $spare 1]
      }
    }
    set net [trial_new_net]
    if {$kind eq "to_flop"} {
      trial_connect [[trial_find $prefix${cluster}_$flop] findITerm D] $net
    } else {
      lassign [trial_center $spare] x y
      set best ""
      foreach iterm [$logic getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] eq $spare} {
          continue
        }
        lassign [trial_center [$iterm getInst]] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $iterm
          set best_distance $distance
        }
      }
      trial_connect $best $net
    }
    trial_connect $output $net
  }
}

# Write the edited database and the changed nets
write_db $::env(ECO_TRIAL_DB_OUT)
set handle [open $::env(ECO_TRIAL_NETS) w]
puts $handle [join $changed \n]
close $handle
puts "eco trial: [llength $clusters] clusters, [llength $changed] nets changed, $new_nets of them new"
