# Finish: fill, final database, DEF, netlist and parasitics

source flow/asap7.tcl
source flow/$::env(DESIGN).tcl
set results $::env(RESULTS)

read_db $results/7_route.odb

# corners
define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
  read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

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
report_worst_slack -max -digits 1 > $results/final.timing
report_tns -max -digits 1 >> $results/final.timing
report_worst_slack -min -digits 1 >> $results/final.timing
report_tns -min -digits 1 >> $results/final.timing
foreach corner {ss ff} {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end -digits 1 >> $results/final.timing
  }
}
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/final.timing
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/final.timing
report_design_area >> $results/final.timing
report_cell_usage > $results/final.cells
report_clock_latency -digits 1 > $results/final.clock

# insertion delay
set report [open $results/final.insertion w]
puts $report "# corner mean_ps"
foreach corner {ss ff} {
  puts $report [format "%s %.1f" [string toupper $corner] [register_clock_mean clk_core $corner]]
}
close $report
