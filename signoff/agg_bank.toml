# Bank partition: implementation side of the sign-off configuration
include = ["signoff/agg_bank.limits.toml", "signoff/agg_bank.supply.toml"]
design = "designs/agg_bank.json"

[files]
synth = "build/agg_bank/1_synth.v"
def = "build/agg_bank/final.def"
gds = "build/agg_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/agg_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agg_bank_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# port budgets
# Every bank port is registered on both sides, so the spine and the bank each
# take 45% of the period outside the other.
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
