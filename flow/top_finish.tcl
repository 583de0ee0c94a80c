# Finish: fill, final database, DEF, netlist and parasitics

source flow/asap7.tcl
source flow/quelea_agg.tcl
set results $::env(RESULTS)

read_db $results/7_route.odb

# corners
define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
  read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}
read_liberty -corner ss $results/${bank_cell}_ss.lib
read_liberty -corner ff $results/${bank_cell}_ff.lib
set_mode func
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# shift mode
# The flow's constraints are the functional ones with the test inputs free.
# Shift mode is timed beside them, because there the reset ports reach the
# registers through the bypass and the two clocks are timed together.
set_mode shift
define_scene ss_shift -mode shift -liberty [concat $slow_libs $results/${bank_cell}_ss.lib]
define_scene ff_shift -mode shift -liberty [concat [string map {_SS_ _FF_} $slow_libs] $results/${bank_cell}_ff.lib]
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
set_mode func

# fill
# Plain fillers only, since decap cells put in after routing can break
# spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

# final files
# Extraction drops the router's patches, so the files are written first.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef

# constraints again
# Port budgets count from the register nearest the mean clock arrival, which
# is only known on the extracted wires.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_mode shift
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
set_mode func

report_worst_slack -max -digits 1 > $results/final.timing
report_tns -max -digits 1 >> $results/final.timing
report_worst_slack -min -digits 1 >> $results/final.timing
report_tns -min -digits 1 >> $results/final.timing
foreach corner {ss ff ss_shift ff_shift} {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end -digits 1 >> $results/final.timing
  }
}
set bank_inputs [get_pins -of_objects [get_cells -filter "ref_name == $bank_cell"] -filter "direction == input"]
foreach corner {ss ff} {
  report_checks -path_delay min -scenes $corner -to $bank_inputs -format full_clock_expanded -digits 1 >> $results/final.timing
}
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/final.timing
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/final.timing
report_design_area >> $results/final.timing
report_cell_usage > $results/final.cells

# clocks
file delete $results/final.clock
foreach corner {ss ff} {
  report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $results/final.clock
  report_clock_skew -scenes $corner -include_internal_latency -digits 1 >> $results/final.clock
  report_clock_skew -hold -scenes $corner -include_internal_latency -digits 1 >> $results/final.clock
}
set report [open $results/final.insertion w]
puts $report "# corner clock mean_ps"
foreach corner {ss ff} {
  foreach clock {clk_core clk_noc} {
    puts $report [format "%s %s %.1f" [string toupper $corner] $clock [register_clock_mean $clock $corner]]
  }
}
close $report
