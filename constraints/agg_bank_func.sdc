# Bank partition, functional mode (ps, fF)

# clk_core
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33.4 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# mode
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file has a typical view only, so it gets twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
# Every port is registered on both sides, so the spine and the bank each take
# 45% of the period (500 ps) outside the other.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget 500

# update port
set update_in [get_ports {upd_valid upd_key[*] upd_index[*] upd_sum[*] upd_count[*] upd_max[*]}]
set_input_delay {*}$outside -max $budget $update_in
set_input_delay {*}$outside -min 0 $update_in
set_output_delay {*}$outside -max $budget [get_ports upd_credit]
set_output_delay {*}$outside -min 0 [get_ports upd_credit]

# spill port
set spill_out [get_ports {spl_valid spl_data[*]}]
set_output_delay {*}$outside -max $budget $spill_out
set_output_delay {*}$outside -min 0 $spill_out
set_input_delay {*}$outside -max $budget [get_ports spl_credit]
set_input_delay {*}$outside -min 0 [get_ports spl_credit]

# control and reset
set control_in [get_ports {rst_n ctl_flush}]
set_input_delay {*}$outside -max $budget $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max $budget [get_ports ctl_idle]
set_output_delay {*}$outside -min 0 [get_ports ctl_idle]

# scan
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
