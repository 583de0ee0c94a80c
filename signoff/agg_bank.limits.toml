# Bank partition of Quelea-AGG: the specification's limits
kind = "block"
kit = "asap7"
cells = 11000                  # twice the bank's planned 5,500 cells, corrected at the first synthesis

[limits]
ir_drop_pct = 1.2              # the bank's share of 2% a rail; the top has 0.8

[timing]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111              # 900 MHz
uncertainty_ns = [0.008, 0.0334]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 6.0

[[goal]]
figure = "die_area_um2"        # the 1.5:1 outline at 45% starting utilization of the first synthesis (79.06 x 54.27 um)
min = 4100
max = 4400
