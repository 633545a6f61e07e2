# Spare cluster plan of a finished layout

# Take the spare settings from the level's flow configuration
set file [open $::env(SPARE_SETTINGS)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
foreach line [split $text "\n"] {
  if {[regexp {^export (SPARE_[A-Z_]+) = (.*)$} $line -> name value] && $name ne "SPARE_PLAN"} {
    set ::env($name) [string trim $value]
  }
}

# Read the layout
foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)

# Plan the clusters without inserting them
set ::env(SPARE_DRY_RUN) 1
source [file join [file dirname [info script]] spare_cells.tcl]
