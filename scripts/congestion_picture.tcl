# Routing congestion picture

# Usage: CONGESTION_DEF=placed.def CONGESTION_PNG=out.png CONGESTION_REPORT=out.txt
#   [CONGESTION_LAYERS=M2-M6] [CONGESTION_WIDTH=800] [CONGESTION_LEFS="a.lef b.lef"]
#   [CONGESTION_EXTRA_LEFS="block.lef"]
#   QT_QPA_PLATFORM=offscreen openroad -gui -exit scripts/congestion_picture.tcl
# The map is OpenROAD's own global route on the cells as placed, not the router's.

set layout_procedures_only 1
source [file join [file dirname [info script]] layout_picture.tcl]

foreach name {CONGESTION_DEF CONGESTION_PNG CONGESTION_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "congestion: $name is not set"
    exit 1
  }
}
if { ![gui::enabled] } {
  puts "congestion: the picture needs the GUI, run openroad with -gui"
  exit 1
}

set platform $::env(FLOW_HOME)/platforms/asap7/lef
set lefs [list $platform/asap7_tech_1x_201209.lef]
lappend lefs {*}[lsort [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef]]
lappend lefs $platform/fakeregfile_64x64.lef
set lefs [setting CONGESTION_LEFS $lefs]
lappend lefs {*}[setting CONGESTION_EXTRA_LEFS {}]
set layers [setting CONGESTION_LAYERS M2-M6]
set width [setting CONGESTION_WIDTH 800]
set report $::env(CONGESTION_REPORT)
set log [file rootname $report].log

# Read the layout
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(CONGESTION_DEF)
set block [ord::get_db_block]
puts "congestion: [$block getName] read from $::env(CONGESTION_DEF)"

# Drop the wires of a routed DEF
# Global route leaves a net alone once it has wires, so a routed DEF would show an empty map.
set dropped 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
puts "congestion: dropped the wires of $dropped nets"

# Route globally on the level's layers
# A quarter of each layer is held back, as the flow scripts do for ASAP7.
set_routing_layers -signal $layers
set_global_routing_layer_adjustment $layers 0.25
puts "congestion: global route on $layers"
if { [catch { tee -file $log { global_route -allow_congestion -verbose } } message] } {
  puts "congestion: global route failed: $message"
  exit 1
}

# Keep the overflow table
set stream [open $log r]
set lines [split [read $stream] "\n"]
close $stream
set first [lsearch -glob $lines "*Final congestion report*"]
if { $first < 0 } {
  puts "congestion: no congestion report in $log"
  exit 1
}
set last [lsearch -start $first -glob $lines "Total *"]
if { $last < 0 } {
  puts "congestion: the congestion report in $log has no total"
  exit 1
}
set summary [list "Global route of [$block getName] on $layers, from $::env(CONGESTION_DEF)" ""]
lappend summary {*}[lrange $lines [expr {$first + 1}] $last]
set iterations [llength [lsearch -all -glob $lines "*Start extra iteration*"]]
lappend summary "" "Extra iterations to remove overflow: $iterations"
foreach line [lrange $lines $last end] {
  if { [regexp {(Total wirelength|Routed nets):.*} $line text] } {
    lappend summary $text
  }
}
set stream [open $report w]
puts $stream [join $summary "\n"]
close $stream
puts "congestion: wrote $report"
puts "congestion: [lindex $lines $last]"
set routed [lsearch -inline -glob $lines "*Routed nets:*"]
if { ![regexp {Routed nets: *([0-9]+)} $routed -> count] || $count == 0 } {
  puts "congestion: global route routed no nets"
  exit 1
}

# Show the map with its legend
# The map is drawn opaque: translucent cells overlap at their edges and draw a grid that
# triples the file, and the SRAMs show plainly as the blocks of full use.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing Alpha 255
gui::set_heatmap Routing rebuild
gui::fit

# Write the picture
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set resolution [expr {double([$die dx]) / $dbu / $width}]
set raw [file rootname $::env(CONGESTION_PNG)].ppm
file delete $raw $::env(CONGESTION_PNG)
save_image -area $area -resolution $resolution $raw
if { ![file exists $raw] } {
  puts "congestion: no picture written to $raw"
  exit 1
}
write_palette_png $raw $::env(CONGESTION_PNG)
file delete $raw
puts "congestion: wrote $::env(CONGESTION_PNG), [format %.4f $resolution] um a pixel, [file size $::env(CONGESTION_PNG)] bytes"
