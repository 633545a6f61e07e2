# Bank partition, timing views

# Leave out the derates, which the top level applies, and the input drivers,
# which write_timing_model would count into every arc
set ::bank_views 1
source constraints/shakuhachi_bank_func.sdc
