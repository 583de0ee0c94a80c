# Top level, scan shift mode (ps, fF)

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_noc -period 10000 [get_ports clk_noc]
set_clock_uncertainty -setup 300 [get_clocks clk_noc]
set_clock_uncertainty -hold 8 [get_clocks clk_noc]

# mode
# Every scan flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the reset ports reach the registers directly.
set_case_analysis 1 [get_ports scan_mode]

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
set budget 3000

# clk_core ports
set core_in {rst_core_n row_tdata[*] row_tuser[*] row_tvalid scan_en scan_mode}
set core_out {row_tready}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_in "scan_in\[$chain\]"
  lappend core_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $budget [get_ports $core_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_in]
set_output_delay {*}$core_outside -max $budget [get_ports $core_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_out]

# clk_noc ports
set noc_in [get_ports {rst_noc_n res_tready scan_in[31]}]
set_input_delay {*}$noc_outside -max $budget $noc_in
set_input_delay {*}$noc_outside -min 0 $noc_in
set noc_out [get_ports {res_tdata[*] res_tlast res_tvalid scan_out[31]}]
set_output_delay {*}$noc_outside -max $budget $noc_out
set_output_delay {*}$noc_outside -min 0 $noc_out
