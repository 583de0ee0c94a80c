# Placement: timing-driven global placement, repair and legal placement

source flow/asap7.tcl
source flow/$::env(DESIGN).tcl
set results $::env(RESULTS)

read_db $results/4_scan.odb
foreach lib $slow_libs { read_liberty $lib }
read_sdc $flow_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# constraint check
# An unconstrained endpoint or an unclocked register stops the flow here.
with_output_to_variable unconstrained { check_setup -verbose }
if {[string trim $unconstrained] ne ""} {
  error "constraints leave out:\n$unconstrained"
}

# global placement
# It starts from the trial placement of the scan step, so the chains keep
# their order of places.
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density

# spare cells
# The gates join the flops of the scan step in their clusters. Gates and tie
# cells are held from here on, the flops once the clock tree is built.
source flow/spares.tcl
place_spares 1

# repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin

# legal placement
detailed_placement
optimize_mirroring
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/5_place.odb
write_def $results/5_place.def
write_verilog $results/5_place.v

# timing, functional mode
# The flow keeps scan_en free; the report holds it low as the functional mode does.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1 > $results/5_place.timing
report_tns -digits 1 >> $results/5_place.timing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/5_place.timing
report_design_area >> $results/5_place.timing
report_cell_usage > $results/5_place.cells

# congestion
global_route -allow_congestion -verbose -congestion_report_file $results/5_place.congestion
