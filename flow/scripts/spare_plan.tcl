# Spare cluster plan of a finished layout

# Read the layout
foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)

# Plan the clusters without inserting them
set ::env(SPARE_DRY_RUN) 1
source [file join [file dirname [info script]] spare_cells.tcl]
