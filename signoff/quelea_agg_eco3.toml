# Top level, ECO 3: the ECO top's layout unchanged, with the ECO 3 banks
include = ["signoff/quelea_agg.limits.toml", "signoff/quelea_agg.supply.toml"]
name = "quelea_agg-eco3"
design = "designs/quelea_agg_eco3.json"

[files]
synth = "build/eco/quelea_agg/1_synth.v"
def = "build/eco/quelea_agg/final.def"
gds = "build/eco3/quelea_agg/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/quelea_agg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quelea_agg_shift.sdc"]

[[macro]]
name = "agg_bank"
lef = "build/eco3/views/agg_bank/agg_bank.lef"
gds = "build/eco3/agg_bank/final.gds"
report = "build/eco3/signoff/agg_bank/report.json"
lib = { slow = "build/eco3/views/agg_bank/agg_bank_SS.lib", typical = "build/eco3/views/agg_bank/agg_bank_TT.lib", fast = "build/eco3/views/agg_bank/agg_bank_FF.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco3/rtl/macros/fakeregfile_128x64.sv"]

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

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_output_fifo.read_gray", "u_output_fifo.read_request", "u_output_fifo.read_answer",
        "u_output_fifo.write_gray", "u_output_fifo.write_request", "u_output_fifo.write_answer"]
reason = "Gray-coded FIFO pointers, and the reset handshake's request and answer in both directions, one bit into each two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_output_fifo.g_word[*].value"]
to = ["u_output.data", "u_output.res_tlast"]
reason = "FIFO words are read only behind the write pointer that the read side takes through its synchronizer, and hold still until the read pointer passes them. A reset of either side alone clears the pointers only once both ports are blocked, so no word is read while it changes"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "core reset, asserted asynchronously, alone or with the NoC reset, and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_noc_n"]
to = ["u_noc_reset_sync.first_stage", "u_noc_reset_sync.second_stage"]
modes = ["func"]
reason = "NoC reset, asserted asynchronously, alone or with the core reset, and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["func"]
reason = "synthesis built the core synchronizer's test bypass with a redundant term that joins the raw reset to the synchronized one, whose value with scan_mode at 0 is the second stage's alone"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's own chains are stitched after the first placement"

[[allow]]
what = "constant_output"
names = [
  "res_tdata[184]", "res_tdata[185]", "res_tdata[186]", "res_tdata[187]", "res_tdata[188]",
  "res_tdata[189]", "res_tdata[190]", "res_tdata[191]", "res_tdata[192]", "res_tdata[193]",
  "res_tdata[194]", "res_tdata[195]", "res_tdata[196]", "res_tdata[197]", "res_tdata[198]",
  "res_tdata[199]", "res_tdata[200]", "res_tdata[201]", "res_tdata[202]", "res_tdata[203]",
  "res_tdata[204]", "res_tdata[205]", "res_tdata[206]", "res_tdata[207]", "res_tdata[208]",
  "res_tdata[209]", "res_tdata[210]", "res_tdata[211]", "res_tdata[212]", "res_tdata[213]",
  "res_tdata[214]", "res_tdata[215]", "res_tdata[216]", "res_tdata[217]", "res_tdata[218]",
  "res_tdata[219]", "res_tdata[220]", "res_tdata[221]", "res_tdata[222]", "res_tdata[223]",
  "res_tdata[224]", "res_tdata[225]", "res_tdata[226]", "res_tdata[227]", "res_tdata[228]",
  "res_tdata[229]", "res_tdata[230]", "res_tdata[231]", "res_tdata[232]", "res_tdata[233]",
  "res_tdata[234]", "res_tdata[235]", "res_tdata[236]", "res_tdata[237]", "res_tdata[238]",
  "res_tdata[239]", "res_tdata[240]", "res_tdata[241]", "res_tdata[242]", "res_tdata[243]",
  "res_tdata[244]", "res_tdata[245]", "res_tdata[246]", "res_tdata[247]", "res_tdata[248]",
  "res_tdata[249]", "res_tdata[250]", "res_tdata[251]", "res_tdata[252]", "res_tdata[253]",
  "res_tdata[254]", "res_tdata[255]"
]
reason = "result beats are 184 bits wide, and the specification keeps the upper bits of the 256-bit stream at zero"

[[allow]]
what = "unread_input"
names = [
  "row_tdata[80]", "row_tdata[81]", "row_tdata[82]", "row_tdata[83]", "row_tdata[84]",
  "row_tdata[85]", "row_tdata[86]", "row_tdata[87]", "row_tdata[88]", "row_tdata[89]",
  "row_tdata[90]", "row_tdata[91]", "row_tdata[92]", "row_tdata[93]", "row_tdata[94]",
  "row_tdata[95]", "row_tdata[96]", "row_tdata[97]", "row_tdata[98]", "row_tdata[99]",
  "row_tdata[100]", "row_tdata[101]", "row_tdata[102]", "row_tdata[103]", "row_tdata[104]",
  "row_tdata[105]", "row_tdata[106]", "row_tdata[107]", "row_tdata[108]", "row_tdata[109]",
  "row_tdata[110]", "row_tdata[111]", "row_tdata[112]", "row_tdata[113]", "row_tdata[114]",
  "row_tdata[115]", "row_tdata[116]", "row_tdata[117]", "row_tdata[118]", "row_tdata[119]",
  "row_tdata[120]", "row_tdata[121]", "row_tdata[122]", "row_tdata[123]", "row_tdata[124]",
  "row_tdata[125]", "row_tdata[126]", "row_tdata[127]"
]
reason = "row beats use bits 79 to 0, and the specification ignores the rest of the 128-bit stream"

# ECO 3 changes the banks alone. The top's layout is the ECO top's own
# DEF, named in [files], so there is nothing for [frozen] to compare, and
# no cell count for the ECO limits; the ECO 3 bank's own run freezes it
# against the ECO bank and holds it to those limits.
