# Bank partition, ECO revision: the saturating sum on the routed base bank
include = ["signoff/agg_bank.limits.toml", "signoff/agg_bank.supply.toml"]
name = "agg_bank-eco"
design = "designs/agg_bank_eco.json"

[files]
synth = "build/eco/agg_bank/1_synth.v"
def = "build/eco/agg_bank/final.def"
gds = "build/eco/agg_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/agg_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agg_bank_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/rtl/macros/fakeregfile_128x64.sv"]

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

# The ECO starts from the base bank's routed layout. The overflow flag is the
# one new flop, and it joins an existing clock leaf and scan chain.
[frozen]
start = "build/agg_bank/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_accumulate.sum_overflow*"]
reason = "the overflow flag is the ECO's new register, a sink added to a leaf of the unchanged tree"

# ECO limits of the specification
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_moved"
max = 500
