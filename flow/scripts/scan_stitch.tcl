# Scan chain stitching

# Chains are cut from the placed flops of one clock domain, so no chain needs
# a lockup latch. SDFH has only QN, so the shifted data inverts at each flop.
set block [ord::get_db_block]

# Follow a clock pin back through gates and buffers to its port
proc clock_root {net} {
  global roots
  set start $net
  while {1} {
    if {[info exists roots($net)]} {
      set root $roots($net)
      break
    }
    set driver ""
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        set driver $port
      }
    }
    if {$driver ne ""} {
      set root [$driver getName]
      break
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      utl::error FLW 911 "clock net [$start getName] has no driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input A
    } else {
      utl::error FLW 912 "clock net [$start getName] reaches [$cell getName] ($master), which is no buffer or clock gate"
    }
    set net [[$cell findITerm $input] getNet]
  }
  set roots($start) $root
  return $root
}

# Drop a net that drives nothing any more, with the tie cells on it
proc drop_if_idle {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      return
    }
    lappend drivers [$pin getInst]
  }
  foreach driver $drivers {
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $net
}

# The buffer that drives or reads a port alone, if the flow gave it one
proc port_buffer {port} {
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    return ""
  }
  set pins [$net getITerms]
  if {[llength $pins] != 1} {
    return ""
  }
  set cell [[lindex $pins 0] getInst]
  if {![string match BUF* [[$cell getMaster] getName]]} {
    return ""
  }
  return $cell
}

# Put a new buffer between two nets, at a flop's place
proc add_buffer {name input output near} {
  set master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
  set cell [odb::dbInst_create [ord::get_db_block] $master $name]
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $output
  $cell setLocation {*}[$near getLocation]
  $cell setPlacementStatus PLACED
  return $cell
}

# The net that feeds the first SI: behind the port's buffer, or a new one
proc chain_head {port index near} {
  set block [ord::get_db_block]
  set buffer [port_buffer $port]
  if {$buffer ne "" && [[$buffer findITerm A] getNet] eq [$port getNet]} {
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_head_$index"]
      [$buffer findITerm Y] connect $net
    }
    return $net
  }
  set outside [$port getNet]
  if {$outside eq "NULL"} {
    set outside [odb::dbNet_create $block "scan_in_port_$index"]
    $port connect $outside
  }
  if {[llength [$outside getITerms]]} {
    utl::error FLW 922 "[$port getName] already drives logic, so it can't start a chain"
  }
  set net [odb::dbNet_create $block "scan_head_$index"]
  add_buffer "scan_in_buffer_$index" $outside $net $near
  return $net
}

# Drive a port from the last QN: through the port's buffer, or a new one
proc chain_tail {port index net near} {
  set block [ord::get_db_block]
  set buffer [port_buffer $port]
  if {$buffer ne "" && [[$buffer findITerm Y] getNet] eq [$port getNet]} {
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    drop_if_idle $old
    $input connect $net
    return
  }
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    drop_if_idle $old
  }

  # Rename a constant net that kept the port's name and still feeds logic,
  # because a netlist read back from DEF would join it to the port
  set kept [$block findNet [$port getName]]
  if {$kept ne "NULL"} {
    $kept rename "scan_out_constant_$index"
  }
  set outside [odb::dbNet_create $block "scan_out_port_$index"]
  $port connect $outside
  add_buffer "scan_out_buffer_$index" $net $outside $near
}

# The net that a flop's QN drives, made if the flop drives nothing yet
proc output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# Group the scan flops by clock domain. Spare flops stay off the chains, so
# that a metal-only change can use one without a new scan test program.
array unset ::roots
array set ::roots {}
set domains {}
set spares [expr {[info exists ::env(SPARE_PREFIX)] ? "$::env(SPARE_PREFIX)*" : ""}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {$spares ne "" && [string match $spares [$inst getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend domains $clock $inst
}

# Read the chains of each domain: clock:first-last, or clock:index
set plan {}
foreach entry $::env(SCAN_CHAINS) {
  if {![regexp {^([^:]+):(\d+)(?:-(\d+))?$} $entry -> clock first last]} {
    utl::error FLW 913 "SCAN_CHAINS entry $entry is not clock:first-last"
  }
  if {$last eq ""} {
    set last $first
  }
  set indexes {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend indexes $index
  }
  dict set plan $clock $indexes
}
foreach clock [dict keys $domains] {
  if {![dict exists $plan $clock]} {
    utl::error FLW 914 "[llength [dict get $domains $clock]] scan flops on $clock have no chain in SCAN_CHAINS"
  }
}

# Chain each domain
set synchronizers $::env(SCAN_SYNCHRONIZERS)
set stitched 0
dict for {clock indexes} $plan {
  if {![dict exists $domains $clock]} {
    utl::error FLW 915 "SCAN_CHAINS names $clock, which clocks no scan flop"
  }
  set flops {}
  foreach flop [dict get $domains $clock] {
    lassign [$flop getLocation] x y
    lappend flops [list $flop $x $y]
  }

  # Cut the domain into one horizontal band for each chain, bottom up
  set count [llength $indexes]
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    set index [lindex $indexes $band]

    # Run out along the lower half of the band and back along the upper half,
    # so that the chain starts and ends on the same side
    set half [expr {[llength $members] / 2}]
    set lower [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    set order [lmap item [concat $lower $upper] {lindex $item 0}]

    # End the chain on a flop that is no synchronizer's first stage
    set end [expr {[llength $order] - 1}]
    while {$end >= 0} {
      set name [[lindex $order $end] getName]
      set first_stage 0
      foreach pattern $synchronizers {
        if {[string match $pattern $name]} {
          set first_stage 1
        }
      }
      if {!$first_stage} {
        break
      }
      incr end -1
    }
    if {$end < 0} {
      utl::error FLW 916 "chain $index on $clock holds synchronizer first stages alone"
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    # Wire scan_in, each QN to the next SI, and the last QN to scan_out,
    # each port through a buffer of its own
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
      utl::error FLW 917 "scan_in\[$index\] or scan_out\[$index\] is missing"
    }
    set previous [chain_head $input $index [lindex $order 0]]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop]
    }
    chain_tail $output $index $previous [lindex $order end]
    incr stitched [llength $order]
    utl::info FLW 918 "scan: chain $index on $clock, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    if {[llength $order] > 500} {
      utl::warn FLW 919 "scan: chain $index on $clock holds [llength $order] flops, over 500"
    }
  }
}

# Join the new port buffers to the supplies
global_connect

# Every SI must be on a chain now
foreach inst [$block getInsts] {
  if {$spares ne "" && [string match $spares [$inst getName]]} {
    continue
  }
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    utl::error FLW 920 "scan flop [$inst getName] is on no chain"
  }
}
utl::info FLW 921 "scan: $stitched flops on [llength [join [dict values $plan]]] chains"
