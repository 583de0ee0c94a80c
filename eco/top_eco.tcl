# Top ECO: alternating allocator priority on a copy of the routed top

source flow/asap7.tcl
source flow/quelea_agg.tcl
source eco/cones.tcl
set results $::env(RESULTS)
set netlist $::env(NETLIST)
set bank_views $::env(BANK_VIEWS)

read_db $results/start.odb
set block [ord::get_db_block]

# corners, with the ECO bank's timing views
define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
  read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}
read_liberty -corner ss $bank_views/${bank_cell}_SS.lib
read_liberty -corner ff $bank_views/${bank_cell}_FF.lib
set_mode func
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# shift mode
# Timed beside the functional one, so that hold repair sees the new flop's
# scan input.
set_mode shift
define_scene ss_shift -mode shift -liberty [concat $slow_libs $bank_views/${bank_cell}_SS.lib]
define_scene ff_shift -mode shift -liberty [concat [string map {_SS_ _FF_} $slow_libs] $bank_views/${bank_cell}_FF.lib]
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
set_mode func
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
global_route -start_incremental

# new netlist, cuts and borders
set eco::prefix eco_priority
eco::read_netlist $netlist
eco::index_registers $block
source $::env(MATCHES)

# new registers
set new_registers [eco::new_registers]
foreach name $new_registers {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $eco::master($name) -> size vt]} {
    error "eco: no scan twin for $name ($eco::master($name))"
  }
  eco::add_register $block $name SDFHx${size}_ASAP7_75t_$vt
}
puts "eco: new registers: $new_registers"

# cones
eco::split_cuts $block
eco::connect_points $block $eco::points
eco::drive_cuts $block
set removed [eco::sweep $block]
puts "eco: [llength $eco::cuts] cuts, [llength $eco::points] register inputs"
puts "eco: [llength $eco::added] cells added, $removed swept"

# places
eco::seed_places $eco::added
foreach name $new_registers {
  puts "eco: $name on clock leaf [eco::join_clock $block $name CLK]"
  puts "eco: $name follows [eco::join_chain $block $name] in its scan chain"
}
global_connect

# repair of the new nets
# Every cell and net that was there before is dont_touch for the repair, so
# buffers and sizes go only to the ECO's own cells and nets.
set kept_cells {}
foreach name $base_cells {
  if {[$block findInst $name] ne "NULL"} {
    lappend kept_cells $name
  }
}
set kept_nets {}
foreach name $base_nets {
  if {[$block findNet $name] ne "NULL"} {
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
  repair_timing -setup -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin $route_hold_margin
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
detailed_route -output_drc $results/final_route.drc -verbose 1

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
foreach corner {ss ff ss_shift ff_shift} {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end -digits 1 >> $results/final.timing
  }
}
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/final.timing
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/final.timing
report_checks -path_delay max -scenes ss -through [get_nets eco_priority_*] -format full_clock_expanded -digits 1 >> $results/final.timing
report_design_area >> $results/final.timing
report_cell_usage > $results/final.cells
