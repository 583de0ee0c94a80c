# Placement against the banks' timing view, repair and legal placement

source flow/asap7.tcl
source flow/quelea_agg.tcl
set results $::env(RESULTS)

read_db $results/4_scan.odb
foreach lib $slow_libs { read_liberty $lib }
read_liberty $results/${bank_cell}_ss.lib
read_sdc $flow_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# bank input budget
# The banks are closed with their inputs arriving 500 ps into the cycle, but
# their timing views ask for far less. Held to that share, each landing
# register stays at its bank and the long update buses stay in the cycle
# before it.
set_max_delay $bank_input_budget -to [get_pins -of_objects [get_cells -filter "ref_name == $bank_cell"] \
  -filter "direction == input && name != clk_core && name != scan_en"]

# spine buses
# Nets that span 50 um or more after the first placement are the spine's
# buses and the wires to the banks. They are given the upper layers, where a
# wire has under half of M2's resistance, and repeaters at a planned
# spacing, so that repair does not buffer them for slew on estimates of the
# lower layers.
source flow/spine_nets.tcl
set spine_nets [spine_nets $spine_span]
assign_net_layers $spine_layers [get_nets $spine_nets]
puts "place: [llength $spine_nets] spine nets of $spine_span um or more on $spine_layers"

# room for the allocator ECO
# The ECO adds a gate or two at the input of the allocator's priority
# register. Padding on the register keeps sites free beside it through every
# legal placement.
set_placement_padding -instances [get_cells $eco_room_cells] -left $eco_room_padding -right $eco_room_padding

# global placement
# Spreading for routes as well as timing clears the hot spots at the spine's
# edges under the first bank column, next to the crossbar.
global_placement -timing_driven -routability_driven \
  -routability_target_rc_metric $place_routability_target -density $place_density

# spare cells
# The gates join the flops of the scan step in their clusters. Gates and tie
# cells are held from here on, the flops once the clock tree is built.
source flow/spares.tcl
place_spares 1

# port buffers
# Later repairs rebuild logic up to the ports and would leave a port driving
# gates directly, so the port nets are held once buffered.
estimate_parasitics -placement
buffer_ports
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]

# repair
repair_design -max_wire_length $spine_repeater_spacing
repair_timing -setup -setup_margin $setup_margin

# legal placement
# Legalizing moves some cells of the crowded crossbar by up to 30 um, which
# cost up to 110 ps, so timing is repaired once more on the legal places.
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

write_db $results/5_place.odb
write_def $results/5_place.def
write_verilog $results/5_place.v

# timing, functional mode
# The flow leaves the test inputs free, and the report holds them low as the
# functional mode does.
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_worst_slack -max -digits 1 > $results/5_place.timing
report_tns -digits 1 >> $results/5_place.timing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/5_place.timing
report_design_area >> $results/5_place.timing

# congestion
global_route -allow_congestion -verbose -congestion_report_file $results/5_place.congestion
report_cell_usage > $results/5_place.cells
