# Bank partition, ECO 3: the saturating count in metal and vias on the routed ECO bank
include = ["signoff/agg_bank.limits.toml", "signoff/agg_bank.supply.toml"]
name = "agg_bank-eco3"
design = "designs/agg_bank_eco3.json"

[files]
synth = "build/eco3/agg_bank/1_synth.v"
def = "build/eco3/agg_bank/final.def"
gds = "build/eco3/agg_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/agg_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agg_bank_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco3/rtl/macros/fakeregfile_128x64.sv"]

# port budgets, as in the base revision
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their two chains are stitched after the first placement"

# ECO 3 starts from the ECO bank's routed layout and connects spare cells in
# metal and vias alone.
[frozen]
start = "build/eco/agg_bank/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 3 adds, removes, moves and resizes no cell; it takes spares of the count cluster and routes only the nets whose pins changed"

# ECO limits of the specification
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_moved"
max = 500
