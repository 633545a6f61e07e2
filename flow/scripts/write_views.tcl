# Partition timing view and abstract

# Load one corner alone, because with several loaded every view takes the
# slow corner's clock to output
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
set stage $::env(VIEWS_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the constraints without input drivers, which write_timing_model would
# count into every arc. After the clock tree the port delays count from the
# mean clock arrival.
set routed [expr {[string index $stage 0] >= 4}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {$routed} {
  set_propagated_clock [all_clocks]
}

# Write the views
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$::env(VIEW_CORNER) $::env(VIEWS_OUT)/${name}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/$name.lef
}
