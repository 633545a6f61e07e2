# Layout picture

# Usage: LAYOUT_DEF=placed.def LAYOUT_PNG=out.png [LAYOUT_LEFS="a.lef b.lef"] [LAYOUT_WIDTH=1200]
#   [LAYOUT_HIDE="M7 M8 M9"] QT_QPA_PLATFORM=offscreen openroad -gui -exit scripts/layout_picture.tcl
# Without LAYOUT_LEFS the kit's technology, cell and SRAM LEFs are read. The top's M7 to M9 mesh
# covers the whole outline, so it is hidden unless LAYOUT_HIDE says otherwise.

set platform $::env(FLOW_HOME)/platforms/asap7/lef
if { [info exists ::env(LAYOUT_LEFS)] && $::env(LAYOUT_LEFS) != "" } {
  set lefs $::env(LAYOUT_LEFS)
} else {
  set lefs [list $platform/asap7_tech_1x_201209.lef]
  lappend lefs {*}[lsort [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef]]
  lappend lefs {*}[lsort [glob $platform/asap7sc7p5t_DFF*.lef]]
  lappend lefs $platform/fakeregfile_64x64.lef
}

# Read the layout
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
puts "layout: [[ord::get_db_block] getName] read from $::env(LAYOUT_DEF)"

# Show cells, macros and pins, without fill, supplies or signal wires
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Misc/Instances/names" visible false
set hidden {M7 M8 M9}
if { [info exists ::env(LAYOUT_HIDE)] } {
  set hidden $::env(LAYOUT_HIDE)
}
foreach layer $hidden {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::fit

# Write the picture
set width 1200
if { [info exists ::env(LAYOUT_WIDTH)] } {
  set width $::env(LAYOUT_WIDTH)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set resolution [expr {double([$die dx]) / $dbu / $width}]
save_image -area $area -resolution $resolution $::env(LAYOUT_PNG)
puts "layout: wrote $::env(LAYOUT_PNG), [format %.4f $resolution] um a pixel"
