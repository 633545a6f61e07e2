# Timing repair after the clock tree

# Read the constraints again with the tree built, so that the port delays count
# from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
