# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# Libraries, slow corner, macros last
set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -dont_use $::env(SYNTH_DONT_USE) $lib
}
read_lef $::env(SYNTH_LEFS)

# Keep every register of the RTL under its own name and polarity, so that the
# equivalence and RTL checks of sign-off pair them one to one
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL, partitions as black boxes
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_FILES)

# Keep the clock gates that the RTL instantiates, even where their enable is constant
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Constraints, which source the sign-off port budget procedures
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.txt
write_netlist $out/netlist.v
