# Bank ECO: saturating sum and overflow flag on a copy of the routed bank

source flow/asap7.tcl
source flow/agg_bank.tcl
source eco/cones.tcl
set results $::env(RESULTS)
set netlist $::env(NETLIST)

read_db $results/start.odb
set block [ord::get_db_block]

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

remove_fillers
set base_cells {}
foreach inst [$block getInsts] {
  set base_cell([$inst getName]) 1
  lappend base_cells [$inst getName]
}
set base_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    lappend base_nets [$net getName]
  }
}
set_global_routing_layer_adjustment M2-M5 0.25
global_route -start_incremental

# new netlist
set eco::prefix eco_saturate
eco::read_netlist $netlist
eco::index_registers $block

# border
# The wrapped total of the adder is what each history register takes in the
# base revision, at the root of the buffers in front of it.
for {set bit 0} {$bit < 64} {incr bit} {
  set history [eco::database_register [eco::escaped "u_accumulate.history_sum\[$bit\]"]]
  set eco::border([eco::escaped "u_accumulate.sum_total\[$bit\]"]) [[eco::root [[$history findITerm D] getNet]] getName]
}

# new registers
# Each takes the scan flop of its size and threshold, as the scan step does.
set new_registers [eco::new_registers]
foreach name $new_registers {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $eco::master($name) -> size vt]} {
    error "eco: no scan twin for $name ($eco::master($name))"
  }
  eco::add_register $block $name SDFHx${size}_ASAP7_75t_$vt
}
puts "eco: new registers: $new_registers"

# cones
set points [eco::changed_points $new_registers]
puts "eco: [llength $points] register and block inputs change"
eco::connect_points $block $points
set removed [eco::sweep $block]
puts "eco: [llength $eco::added] cells added, $removed swept, $eco::taken_over buffer trees taken over"

# places
eco::seed_places $eco::added
foreach name $new_registers {
  puts "eco: $name on clock leaf [eco::join_clock $block $name CLK]"
  puts "eco: $name follows [eco::join_chain $block $name] in its scan chain"
}
global_connect

# repair of the new nets
# Every cell and net that was there before is dont_touch for the repair, so
# buffers and sizes go only to the ECO's own cells and nets. The spares and
# their tie nets are held already, and stay held when the others are freed.
set kept_cells {}
foreach name $base_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
    lappend kept_cells $name
  }
}
set kept_nets {}
foreach name $base_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isDoNotTouch]} {
    lappend kept_nets $name
  }
}
set kept_cells [get_cells $kept_cells]
set kept_nets [get_nets $kept_nets]
set_dont_touch $kept_cells
set_dont_touch $kept_nets

# legal places
# Unchanged cells are locked, so only the ECO's cells move. Repair runs
# again on the legal places, which lie further apart than the first ones.
set locked {}
foreach inst [$block getInsts] {
  if {[info exists base_cell([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach round {1 2} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin 20
  repair_timing -hold -hold_margin 10
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
unset_dont_touch $kept_cells
unset_dont_touch $kept_nets

# touched nets
# Every net with a pin that the ECO added, removed or moved loses its wires
# and is routed again from its new guides.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![info exists base_cell([[$iterm getInst] getName])]} {
      lappend touched $net
      break
    }
  }
}
foreach name $eco::detached_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend touched $net
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental

# detailed route
# The router cannot move the wires of nets that the ECO left alone, so where
# a new wire still meets one of them, every net in the fault loses its wires
# and both are routed again, for up to three more rounds.
detailed_route -output_drc $results/final_route.drc -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  set faulty {}
  set report [open $results/final_route.drc]
  foreach line [split [read $report] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend faulty $name
    }
  }
  close $report
  set faulty [lsort -unique $faulty]
  if {![llength $faulty]} {
    break
  }
  puts "eco: round $round routes [llength $faulty] nets of faults again"
  global_route -start_incremental
  foreach name $faulty {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/final_route.drc -verbose 1
}

# last violations
# On extracted wires the saturating sum can come out a few ps short of the
# placement's estimate. A repair on those wires mends it and routes what it
# changes, before the fill.
repair_after_route 5 5 [list -ext_model_file $platform/rcx_patterns.rules]

# fill and final files
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement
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
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/final.timing
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/final.timing
report_checks -path_delay max -scenes ss -through [get_nets eco_saturate_*] -format full_clock_expanded -digits 1 >> $results/final.timing
report_design_area >> $results/final.timing
report_cell_usage > $results/final.cells
