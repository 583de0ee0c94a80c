# Top level, functional mode (ps, fF)

# clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33.4 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_noc -period 1333 [get_ports clk_noc]
set_clock_uncertainty -setup 40 [get_clocks clk_noc]
set_clock_uncertainty -hold 8 [get_clocks clk_noc]

# mode
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files have a typical view only, so they get twice the cells'
# derate. They sit inside the banks and show only where the flat netlist is
# timed, not beside the banks' own timing views.
if {[llength [get_lib_cells -quiet */fakeregfile_128x64]]} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set noc_outside [at_mean_arrival clk_noc]

# row stream, west edge
set row_in [get_ports {row_tdata[*] row_tuser[*] row_tvalid}]
set_input_delay {*}$core_outside -max 610 $row_in
set_input_delay {*}$core_outside -min 0 $row_in
set_output_delay {*}$core_outside -max 610 [get_ports row_tready]
set_output_delay {*}$core_outside -min 0 [get_ports row_tready]

# result stream, east edge
set result_out [get_ports {res_tdata[*] res_tlast res_tvalid}]
set_output_delay {*}$noc_outside -max 535 $result_out
set_output_delay {*}$noc_outside -min 0 $result_out
set_input_delay {*}$noc_outside -max 535 [get_ports res_tready]
set_input_delay {*}$noc_outside -min 0 [get_ports res_tready]

# scan ports
# Chains 0 to 30 hold clk_core registers and chain 31 the clk_noc ones. The
# ports carry data only in shift mode, so outside they take 100 ps, and the
# banks' scan ports keep their own budget inside.
set core_scan_in {scan_en scan_mode}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$noc_outside -max 100 [get_ports {scan_in[31]}]
set_input_delay {*}$noc_outside -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$noc_outside -max 100 [get_ports {scan_out[31]}]
set_output_delay {*}$noc_outside -min 0 [get_ports {scan_out[31]}]

# asynchronous resets
# Either reset may assert alone, and each is released through its own domain's two-flop synchronizer, so one core period, the shorter of the two, bounds both ports.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_core_n rst_noc_n}]
# Assertion is asynchronous and the synchronizers take the release, so the resets need no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_noc_n}]

# clk_core to clk_noc
# FIFO write pointer and the write side's handshake bits go into two-flop synchronizers in clk_noc, and FIFO words are read only behind that pointer.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_noc]
# The clocks are asynchronous, so no hold check between them has a meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_noc]

# clk_noc to clk_core
# FIFO read pointer and the read side's handshake bits go into two-flop synchronizers in clk_core.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_noc] -to [get_clocks clk_core]
# The clocks are asynchronous, so no hold check between them has a meaning.
set_false_path -hold -from [get_clocks clk_noc] -to [get_clocks clk_core]
