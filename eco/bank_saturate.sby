# Saturating accumulate stage of the bank ECOs, proved by k-induction

# sum: the ECO revision (ECO 2), count: the ECO 3 revision
[tasks]
sum default
count

[options]
mode prove
depth 6
multiclock on

# z3 decides the 64-bit adds. The installed Yices can pass a false property
# on them, so it is not used.
[engines]
smtbmc z3

[script]
sum: read_slang quelea_pkg.sv quelea_clock_gate.sv agg_bank_accumulate.sv bank_saturate_check.sv --top bank_saturate_check
count: read_slang -D SATURATING_COUNT quelea_pkg.sv quelea_clock_gate.sv agg_bank_accumulate.sv bank_saturate_check.sv --top bank_saturate_check
prep -top bank_saturate_check

[files]
sum:
build/eco/rtl/quelea_pkg.sv
build/eco/rtl/quelea_clock_gate.sv
build/eco/rtl/agg_bank_accumulate.sv
--
count:
build/eco3/rtl/quelea_pkg.sv
build/eco3/rtl/quelea_clock_gate.sv
build/eco3/rtl/agg_bank_accumulate.sv
--
eco/bank_saturate_check.sv
