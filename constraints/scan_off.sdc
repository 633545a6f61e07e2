# Scan off

# Keep the scan muxes and clock gate test enables on their functional inputs
set_case_analysis 0 [get_ports scan_en]
