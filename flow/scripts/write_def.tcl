# Placed database to DEF and netlist

read_db $::env(DB_IN)
write_def $::env(DEF_OUT)

# Leave out the cells that have no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
