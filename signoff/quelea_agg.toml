# Top level: implementation side of the sign-off configuration
include = "signoff/quelea_agg.limits.toml"
design = "designs/quelea_agg.json"

[files]
synth = "build/quelea_agg/1_synth.v"
def = "build/quelea_agg/final.def"
gds = "build/quelea_agg/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/quelea_agg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quelea_agg_shift.sdc"]

[[macro]]
name = "agg_bank"
lef = "build/views/agg_bank/agg_bank.lef"
gds = "build/agg_bank/final.gds"
lib = { slow = "build/views/agg_bank/agg_bank_SS.lib", typical = "build/views/agg_bank/agg_bank_TT.lib", fast = "build/views/agg_bank/agg_bank_FF.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# scan ports
# Scan ports carry data only in shift; in functional mode they are held by
# case analysis and get a token budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_noc_n"]
reason = "asynchronous resets, released through two-flop synchronizers"
modes = ["func"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's own chains are stitched after the first placement"

[[allow]]
what = "constant_output"
names = ["res_tdata[255:184]"]
reason = "result beats are 184 bits wide; the upper bits of the 256-bit stream are zero by the specification"

[[allow]]
what = "unread_input"
names = ["row_tdata[127:80]"]
reason = "row beats use bits 79 to 0; the rest of the 128-bit stream is ignored by the specification"
