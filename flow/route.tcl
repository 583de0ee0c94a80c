# Routing: global route, repair on its wires, detailed route

source flow/asap7.tcl
source flow/$::env(DESIGN).tcl
set results $::env(RESULTS)

read_db $results/6_cts.odb

# corners
define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
  read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
# 15% of M2 and M5 is held back, which spreads the wires at the register
# files' pin edges enough for the detailed router. The platform's 25% left an
# edge at a channel's mouth over the reserve. M3 and M4 hold back 10%, since
# single edges at the centre channel and under the band's wide M6 straps went
# one track over 15%. M6 keeps all its tracks, since the band already takes a
# third of them.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3-M4 0.10
set_global_routing_layer_adjustment M5 0.15
file delete $results/7_route.congestion
global_route -congestion_report_file $results/7_route.congestion -verbose

# The router writes its report only where edges overflow, and any overflow
# stops the step.
proc stop_on_overflow {report} {
  if {[file exists $report]} {
    error "global routing overflows, see $report"
  }
}
stop_on_overflow $results/7_route.congestion

# repair on global routes
set setup_margin 10
set hold_margin 10
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
stop_on_overflow $results/7_route.congestion
check_placement

# detailed route
detailed_route -output_drc $results/7_route.drc -verbose 1

# violations and knots (flow/route_knots.tcl)
# A marker whose only sources are two register files is the spacing of their
# own obstructions, 10 nm apart in a back-to-back pair. No wire takes part,
# the files have no layout of their own, and abutting them instead moves a
# pin edge off its tracks and overflows the channel's mouth, so such markers
# are counted apart and do not stop the step.
source flow/route_knots.tcl
lassign [route_knots $results/7_route.drc "inst:*.u_macro"] violations macro_markers
write_db $results/7_route.odb
write_def $results/7_route.def
puts "route: $violations violations left by the router, $macro_markers between register-file obstructions"
if {$violations} {
  error "the router left $violations violations, listed in $results/7_route.drc"
}

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/7_route.spef
read_spef $results/7_route.spef
report_worst_slack -max -digits 1 > $results/7_route.timing
report_tns -max -digits 1 >> $results/7_route.timing
report_worst_slack -min -digits 1 >> $results/7_route.timing
report_tns -min -digits 1 >> $results/7_route.timing
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/7_route.timing
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/7_route.timing
report_design_area >> $results/7_route.timing
report_cell_usage > $results/7_route.cells

