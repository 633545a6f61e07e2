# Scan flop replacement

# The kit's SDFH has the pins of DFFHQN plus SE and SI, and the same QN
# output, so each flop keeps its name, nets and polarity. SI stays open
# until the chains are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the scan enable net
set enable_name $::env(SCAN_ENABLE)
set enable_port [$block findBTerm $enable_name]
if {$enable_port eq "NULL"} {
  utl::error FLW 901 "scan enable port $enable_name is missing"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $enable_name]
  $enable_port connect $enable_net
}

# Swap every DFFHQN for the SDFH of the same size and Vt
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> size flavor]} {
    if {[string match DFF* $master] || [string match ASYNC* $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "no scan twin SDFHx${size}_ASAP7_75t_$flavor for [$inst getName]"
  }

  # Note the nets, then put the twin in under the same name
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  $scan setDoNotTouch $dont_touch
  incr swapped
}

# Stop on any flop that has no twin
if {[llength $kept]} {
  utl::error FLW 903 "[llength $kept] flops have no scan twin, such as [lrange $kept 0 4]"
}
utl::info FLW 904 "scan: $swapped flops swapped for SDFH, enable on $enable_name"
