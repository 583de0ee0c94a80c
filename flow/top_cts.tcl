# Clock trees balanced to the banks' registers, repair at SS and FF

source flow/asap7.tcl
source flow/quelea_agg.tcl
set results $::env(RESULTS)

read_db $results/5_place.odb

# corners
define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
  read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}
read_liberty -corner ss $results/${bank_cell}_ss.lib
read_liberty -corner ff $results/${bank_cell}_ff.lib
set_mode func
read_sdc $flow_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um, while the M5 that the tree
# runs on has 19.
set_wire_rc -clock -layer M5

# clock gates
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster $clock_gate_cell]
  }
}

# trees
# A bank's clock pin is a sink whose view gives the delay of the bank's own
# tree behind it, so the tree reaches that pin early by as much and the
# bank's registers are clocked with the top's.
clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew -buf_list $clock_buffers -root_buf $clock_root_buffer
source flow/scan_reorder.tcl
report_cts -out_file $results/6_cts.tree

# constraints again
# Port budgets now count from the registers' mean clock arrival.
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

# balance before repair
# With the banks' internal delay added to their pins, the banks' registers
# show beside the top's own.
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1 > $results/6_cts.balance
report_clock_skew -include_internal_latency -digits 1 >> $results/6_cts.balance

# repair
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
set_placement_padding -instances [get_cells $eco_room_cells] -left $eco_room_padding -right $eco_room_padding
detailed_placement
optimize_mirroring
check_placement

write_db $results/6_cts.odb
write_def $results/6_cts.def

# insertion delay
estimate_parasitics -placement
set report [open $results/6_cts.insertion w]
puts $report "# corner clock mean_ps"
foreach corner {ss ff} {
  foreach clock {clk_core clk_noc} {
    puts $report [format "%s %s %.1f" [string toupper $corner] $clock [register_clock_mean $clock $corner]]
  }
}
close $report
file delete $results/6_cts.clock
foreach corner {ss ff} {
  report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $results/6_cts.clock
  report_clock_skew -scenes $corner -include_internal_latency -digits 1 >> $results/6_cts.clock
  report_clock_skew -hold -scenes $corner -include_internal_latency -digits 1 >> $results/6_cts.clock
}

# timing
report_worst_slack -max -digits 1 > $results/6_cts.timing
report_tns -max -digits 1 >> $results/6_cts.timing
report_worst_slack -min -digits 1 >> $results/6_cts.timing
report_tns -min -digits 1 >> $results/6_cts.timing
foreach corner {ss ff ss_shift ff_shift} {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end -digits 1 >> $results/6_cts.timing
  }
}
set bank_inputs [get_pins -of_objects [get_cells -filter "ref_name == $bank_cell"] -filter "direction == input"]
report_checks -path_delay min -scenes ff -to $bank_inputs -format full_clock_expanded -digits 1 >> $results/6_cts.timing
report_checks -path_delay min -scenes ss -to $bank_inputs -format full_clock_expanded -digits 1 >> $results/6_cts.timing
report_checks -path_delay min -scenes ff_shift -to [get_pins -hierarchical */SI] -format end -digits 1 >> $results/6_cts.timing
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/6_cts.timing
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/6_cts.timing
report_design_area >> $results/6_cts.timing
report_cell_usage > $results/6_cts.cells
