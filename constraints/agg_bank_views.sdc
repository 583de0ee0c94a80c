# Bank partition, timing views for the top (ps, fF)

# clk_core
create_clock -name clk_core -period 1111 [get_ports clk_core]

# loads
# The views name no driving cell, since the model would count it into every
# arc, and no derate or uncertainty, which the top applies to the whole arc.
# scan_en stays free, so that the views carry the shift paths too.
set_load 5 [all_outputs]
