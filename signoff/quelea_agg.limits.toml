# Top level of Quelea-AGG: the specification's limits
kind = "block"
kit = "asap7"
cells = 105000                 # twice the top's own planned 52,500 cells, corrected at the first synthesis

[limits]
ir_drop_pct = 0.8              # the top's share of 2% a rail; the bank has 1.2

[timing]
max_delay_ns = 1.111           # crossings and asynchronous inputs: one core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111              # 900 MHz
uncertainty_ns = [0.008, 0.0334]

[[timing.clock]]
name = "clk_noc"
modes = ["func"]
period_ns = 1.333              # 750 MHz
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "row_*"
modes = ["func"]
input_ns = [0.0, 0.610]        # the filter engines sit across the die
output_ns = [0.0, 0.610]       # row_tready crosses the same distance back
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.535]        # res_tready comes back over the same route
output_ns = [0.0, 0.535]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_peak_rows_pct"       # eight sets, updates of each row on eight different banks
min = 100

[[goal]]
figure = "bench_sustained_rows_pct"  # eight sets, uniformly hashed resident keys
min = 50

[[goal]]
figure = "die_area_um2"              # eight bank outlines in two mirrored rows, the spine, channels of at most 12 um
max = 75000
