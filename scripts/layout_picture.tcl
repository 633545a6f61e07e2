# Layout picture

# Usage: LAYOUT_DEF=placed.def LAYOUT_PNG=out.png [LAYOUT_LEFS="a.lef b.lef"] [LAYOUT_BLOCK_LEFS="block.lef"]
#   [LAYOUT_BLOCK_DEFS="master=block.def"] [LAYOUT_LABELS="u_a u_b"] [LAYOUT_WIDTH=1200]
#   [LAYOUT_HIDE="M7 M8 M9"] [LAYOUT_OBSTRUCTIONS=1] [LAYOUT_SPARES=spare_] [LAYOUT_USED_SPARES=used_spares.txt]
#   [LAYOUT_USED_CHANGE="the change"]
#   QT_QPA_PLATFORM=offscreen openroad -gui -exit scripts/layout_picture.tcl
# Without LAYOUT_LEFS the kit's technology, cell and SRAM LEFs are read; LAYOUT_BLOCK_LEFS come
# after them. LAYOUT_BLOCK_DEFS draws the cells of each instance of a hardened block from the
# block's own DEF, placed only, without its wires. The top's M7 to M9 mesh covers the whole
# outline, so it is hidden unless LAYOUT_HIDE says otherwise. Macros are filled with their
# obstructions unless LAYOUT_OBSTRUCTIONS=0, which leaves a hardened block as an outline.
# LAYOUT_SPARES marks each cluster of the cells with that name prefix. LAYOUT_USED_SPARES outlines
# each spare cell that a metal-only change used, from its used-spare list, and adds a caption below
# the die that says so and names the change by LAYOUT_USED_CHANGE.

proc setting { name default } {
  if { [info exists ::env($name)] } {
    return $::env($name)
  }
  return $default
}

# Copy a block's cells into each of its instances
# Only the orientations that rows allow are handled: N, S, FN and FS, in the block and in its cells.
proc fill_block { block master_name def } {
  set db [ord::get_db]
  set flips {R0 {0 0} MY {1 0} MX {0 1} R180 {1 1}}
  set orients {N R0 FN MY FS MX S R180}
  set instances {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend instances $inst
    }
  }
  if { $instances == {} } {
    puts "layout: no instance of $master_name"
    exit 1
  }
  set stream [open $def r]
  set text [read $stream]
  close $stream
  set components [regexp -all -inline -line \
    {^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (N|S|FN|FS) } $text]
  unset text
  set width [[$db findMaster $master_name] getWidth]
  set height [[$db findMaster $master_name] getHeight]
  set count 0
  foreach inst $instances {
    set origin [$inst getBBox]
    set outer [dict get $flips [$inst getOrient]]
    foreach {- name cell x y orient} $components {
      set master [$db findMaster $cell]
      if { $master == "NULL" } {
        puts "layout: no LEF for $cell in $def"
        exit 1
      }
      if { [$master isFiller] || [string match "*WELLTAP*" [$master getType]] } {
        continue
      }
      set inner [dict get $flips [dict get $orients $orient]]
      set left $x
      set bottom $y
      if { [lindex $outer 0] } {
        set left [expr {$width - $x - [$master getWidth]}]
      }
      if { [lindex $outer 1] } {
        set bottom [expr {$height - $y - [$master getHeight]}]
      }
      set flip [list [expr {[lindex $inner 0] ^ [lindex $outer 0]}] [expr {[lindex $inner 1] ^ [lindex $outer 1]}]]
      set copy [odb::dbInst_create $block $master "[$inst getName]/$name"]
      $copy setOrient [lindex $flips [expr {[lsearch -exact $flips $flip] - 1}]]
      $copy setLocation [expr {[$origin xMin] + $left}] [expr {[$origin yMin] + $bottom}]
      $copy setPlacementStatus FIRM
      incr count
    }
  }
  puts "layout: placed $count cells of $master_name in [llength $instances] instances"
}

# Write an RGB PPM again as a PNG of at most 256 colors
# OpenROAD writes 32-bit PNG files, four times the size of the same picture with a palette.
# Colors beyond the 256 most frequent ones, the rare edge shades, take the nearest of those.
proc write_palette_png { ppm png } {
  set stream [open $ppm rb]
  set data [read $stream]
  close $stream
  if { ![regexp {^P6\s+(\d+)\s+(\d+)\s+255\s} $data header width height] } {
    puts "layout: $ppm is not an 8-bit PPM file"
    exit 1
  }
  binary scan [string range $data [string length $header] end] cu* bytes
  unset data
  if { [llength $bytes] != $width * $height * 3 } {
    puts "layout: $ppm holds [llength $bytes] bytes for $width x $height pixels"
    exit 1
  }

  # Count the colors
  set colors {}
  foreach {red green blue} $bytes {
    set color [expr {($red << 16) | ($green << 8) | $blue}]
    lappend colors $color
    incr counts($color)
  }
  unset bytes
  set ranked {}
  foreach {color count} [array get counts] {
    lappend ranked [list $color $count]
  }
  set ranked [lsort -integer -decreasing -index 1 $ranked]
  set palette {}
  foreach entry [lrange $ranked 0 255] {
    set index([lindex $entry 0]) [llength $palette]
    lappend palette [lindex $entry 0]
  }
  foreach entry [lrange $ranked 256 end] {
    set color [lindex $entry 0]
    set best 0
    set distance inf
    set position 0
    foreach choice $palette {
      set d [expr {(($color >> 16) - ($choice >> 16)) ** 2 + ((($color >> 8) & 255) - (($choice >> 8) & 255)) ** 2
        + (($color & 255) - ($choice & 255)) ** 2}]
      if { $d < $distance } {
        set distance $d
        set best $position
      }
      incr position
    }
    set index($color) $best
  }
  puts "layout: [llength $ranked] colors, [llength $palette] kept"

  # Encode the rows, each with filter type none
  set rows {}
  set column 0
  foreach color $colors {
    if { $column == 0 } {
      lappend rows 0
    }
    lappend rows $index($color)
    if { [incr column] == $width } {
      set column 0
    }
  }
  set table {}
  foreach color $palette {
    append table [binary format cu3 [list [expr {$color >> 16}] [expr {($color >> 8) & 255}] [expr {$color & 255}]]]
  }
  set chunks [list IHDR [binary format IIcucucucucu $width $height 8 3 0 0 0] PLTE $table \
    IDAT [zlib compress [binary format cu* $rows] 9] IEND ""]
  set stream [open $png wb]
  puts -nonewline $stream [binary format cu8 {137 80 78 71 13 10 26 10}]
  foreach {type body} $chunks {
    puts -nonewline $stream [binary format I [string length $body]]
    puts -nonewline $stream $type$body
    puts -nonewline $stream [binary format I [zlib crc32 $type$body]]
  }
  close $stream
}

# Outline boxes in an RGB PPM, each at least a few pixels wide
# A cell is one or two pixels across in a picture of the whole top, so each outline is drawn
# into the picture itself, where its size and color are exact.
proc outline_boxes { ppm area boxes color } {
  set minimum 9
  set stream [open $ppm rb]
  set data [read $stream]
  close $stream
  if { ![regexp {^P6\s+(\d+)\s+(\d+)\s+255\s} $data header width height] } {
    puts "layout: $ppm is not an 8-bit PPM file"
    exit 1
  }
  binary scan [string range $data [string length $header] end] cu* bytes
  unset data
  lassign $area x0 y0 x1 y1
  set x_scale [expr {$width / ($x1 - $x0)}]
  set y_scale [expr {$height / ($y1 - $y0)}]
  foreach box $boxes {
    lassign $box left bottom right top
    set column0 [expr {int(floor(($left - $x0) * $x_scale))}]
    set column1 [expr {int(ceil(($right - $x0) * $x_scale))}]
    set row0 [expr {int(floor(($y1 - $top) * $y_scale))}]
    set row1 [expr {int(ceil(($y1 - $bottom) * $y_scale))}]

    # Widen a small cell's box about its center
    foreach {low high} {column0 column1 row0 row1} {
      set size [expr {[set $high] - [set $low]}]
      if { $size < $minimum } {
        set $low [expr {[set $low] - ($minimum - $size) / 2}]
        set $high [expr {[set $low] + $minimum}]
      }
    }

    # Draw the four sides, two pixels thick
    for { set row $row0 } { $row <= $row1 } { incr row } {
      for { set column $column0 } { $column <= $column1 } { incr column } {
        if { $row - $row0 > 1 && $row1 - $row > 1 && $column - $column0 > 1 && $column1 - $column > 1 } {
          continue
        }
        if { $row < 0 || $row >= $height || $column < 0 || $column >= $width } {
          continue
        }
        set index [expr {($row * $width + $column) * 3}]
        foreach value $color {
          lset bytes $index $value
          incr index
        }
      }
    }
  }
  set stream [open $ppm wb]
  puts -nonewline $stream $header
  puts -nonewline $stream [binary format cu* $bytes]
  close $stream
}

# The congestion picture sources this file for its procedures alone
if { [info exists layout_procedures_only] } {
  return
}

foreach name {LAYOUT_DEF LAYOUT_PNG} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "layout: $name is not set"
    exit 1
  }
}
if { ![gui::enabled] } {
  puts "layout: the picture needs the GUI, run openroad with -gui"
  exit 1
}

set platform $::env(FLOW_HOME)/platforms/asap7/lef
if { [info exists ::env(LAYOUT_LEFS)] && $::env(LAYOUT_LEFS) != "" } {
  set lefs $::env(LAYOUT_LEFS)
} else {
  set lefs [list $platform/asap7_tech_1x_201209.lef]
  lappend lefs {*}[lsort [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef]]
  lappend lefs {*}[lsort [glob $platform/asap7sc7p5t_DFF*.lef]]
  lappend lefs $platform/fakeregfile_64x64.lef
}
lappend lefs {*}[setting LAYOUT_BLOCK_LEFS {}]

# Read the layout
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
puts "layout: [$block getName] read from $::env(LAYOUT_DEF)"

# Fill the blocks
foreach pair [setting LAYOUT_BLOCK_DEFS {}] {
  lassign [split $pair =] master_name def
  fill_block $block $master_name $def
}

# Show cells, macros and pins, without fill, supplies or signal wires
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible [expr {[setting LAYOUT_OBSTRUCTIONS 1] != 0}]
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Labels" visible true
foreach layer [setting LAYOUT_HIDE {M7 M8 M9}] {
  gui::set_display_controls "Layers/$layer" visible false
}

# Mark the signal pins
# A pin is a fraction of a pixel, so each gets a marker; dense pins merge into a bar.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin] + 300), [$die xMax] - 300) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin] + 300), [$die yMax] - 300) / double($dbu)}]
  add_label -position [list $x $y] -color cyan -size 6 "\u25A0"
  incr pins
}
puts "layout: marked $pins signal pins"

# Name the chosen instances
foreach name [setting LAYOUT_LABELS {}] {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    puts "layout: no instance $name to label"
    exit 1
  }
  set box [$inst getBBox]
  add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -color white -size 24 $name
}

# Mark the spare clusters
set spare_prefix [setting LAYOUT_SPARES {}]
if { $spare_prefix != "" } {
  array set spare_boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match $spare_prefix* $name] } {
      continue
    }
    set cluster [lindex [split [string range $name [string length $spare_prefix] end] _] 0]
    set box [$inst getBBox]
    if { [info exists spare_boxes($cluster)] } {
      lassign $spare_boxes($cluster) x0 y0 x1 y1
      set spare_boxes($cluster) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      set spare_boxes($cluster) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { [array size spare_boxes] == 0 } {
    puts "layout: no cell named $spare_prefix* to mark"
    exit 1
  }
  foreach cluster [lsort [array names spare_boxes]] {
    lassign $spare_boxes($cluster) x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    add_label -position [list $x $y] -color magenta -size 16 "\u25A0"
    add_label -position [list $x [expr {$y - 2.5}]] -color yellow -size 9 $cluster
  }
  puts "layout: marked [array size spare_boxes] spare clusters"
}

# Read the spares that a change used
# Every listed instance must be in the layout, so that no mark is silently left out.
set used_file [setting LAYOUT_USED_SPARES {}]
set used_boxes {}
if { $used_file != "" } {
  if { ![file isfile $used_file] } {
    puts "layout: no used-spare list $used_file"
    exit 1
  }
  set stream [open $used_file r]
  set lines [split [read $stream] \n]
  close $stream
  set number 0
  foreach line $lines {
    incr number
    if { [string trim $line] == "" || [string index $line 0] == "#" } {
      continue
    }
    if { [llength [regexp -all -inline {\S+} $line]] < 4 } {
      puts "layout: $used_file line $number can't be parsed: $line"
      exit 1
    }
    set name [lindex [regexp -all -inline {\S+} $line] 0]
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      puts "layout: used spare $name of $used_file is not in the layout"
      exit 1
    }
    set box [$inst getBBox]
    lappend used_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  if { $used_boxes == {} } {
    puts "layout: no used spare in $used_file"
    exit 1
  }
  puts "layout: marked [llength $used_boxes] used spares from $used_file"
}
gui::fit

# Write the picture
set width [setting LAYOUT_WIDTH 1200]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set resolution [expr {double([$die dx]) / $dbu / $width}]

# Leave a strip below the die for the caption of the used spares
set used_color {0 255 0}
if { $used_boxes != {} } {
  set strip [expr {40 * $resolution}]
  lset area 1 [expr {[lindex $area 1] - $strip}]
  add_label -position [list [expr {[lindex $area 0] + 10 * $resolution}] [expr {[lindex $area 1] + $strip / 2}]] \
    -anchor "left center" -color [format "#%02x%02x%02x" {*}$used_color] -size 14 \
    "Green outlines: the [llength $used_boxes] spare cells used by [setting LAYOUT_USED_CHANGE {the change}]\
 ([file tail $used_file])"
}

set raw [file rootname $::env(LAYOUT_PNG)].ppm
file delete $raw $::env(LAYOUT_PNG)
save_image -area $area -resolution $resolution $raw
if { ![file exists $raw] } {
  puts "layout: no picture written to $raw"
  exit 1
}
if { $used_boxes != {} } {
  outline_boxes $raw $area $used_boxes $used_color
}
write_palette_png $raw $::env(LAYOUT_PNG)
file delete $raw
puts "layout: wrote $::env(LAYOUT_PNG), [format %.4f $resolution] um a pixel, [file size $::env(LAYOUT_PNG)] bytes"
