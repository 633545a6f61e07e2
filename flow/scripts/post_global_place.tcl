# After global placement

# Stitch the scan chains first, so that no spare joins a chain
source flow/scripts/scan_stitch.tcl
source flow/scripts/spare_cells.tcl
