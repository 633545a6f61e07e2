# Checker top level, layout flow

source constraints/shakuhachi_func.sdc

# Scan enable
# scan_en changes only in scan shift, where the shift mode times it at 10 ns, and sign-off
# holds it at 0 in functional mode. Its fanout reaches every flop of the top and, through
# the bank pins, every bank's own scan enable tree, which cannot fit the functional port
# budget and need not. Leave its setup untimed here and keep its hold, so that the flow
# still repairs the shift paths.
set_false_path -setup -from [get_ports scan_en]
