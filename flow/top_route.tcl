# Routing: global route, repair on its wires, detailed route

source flow/asap7.tcl
source flow/quelea_agg.tcl
set results $::env(RESULTS)

read_db $results/6_cts.odb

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

# Port budgets take the register nearest the mean clock arrival as the
# constraints are read, so they are read again whenever the tree or its
# wires change.
proc read_constraints_again {} {
  set ::clock_tree_built 1
  set_mode func
  read_sdc $::flow_sdc
  set_propagated_clock [all_clocks]
  set_mode shift
  read_sdc $::shift_sdc
  set_propagated_clock [all_clocks]
  set_mode func
}

# spine buses
# Repair and the tree leave many short nets behind buffers that took over
# their driver's layers. Each net is given back the design's layers, and the
# upper layers again only if it still spans the spine length; held to the
# upper layers, the short ones needed via stacks at every pin and left the
# router's first pass with over 100,000 faults.
source flow/spine_nets.tcl
set routed_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    lappend routed_nets [$net getName]
  }
}
clear_net_layers [get_nets $routed_nets]
set spine_nets [spine_nets $spine_span]
assign_net_layers $spine_layers [get_nets $spine_nets]
puts "route: [llength $spine_nets] spine nets of $spine_span um or more on $spine_layers"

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

source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
file delete $results/7_route.congestion
global_route -congestion_report_file $results/7_route.congestion -verbose

# The router writes the report only where edges overflow, and that stops the step.
if {[file exists $results/7_route.congestion]} {
  error "global routing overflows, see $results/7_route.congestion"
}

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental

# clock leaves
# On the global routes a few leaves of the tree reach their registers with
# more slew than the tree builder aimed for (49 registers of one leaf read
# 78 ps at SS against 50). Such a leaf's buffer, where it drives registers
# or clock gates, takes the next larger clock buffer, up to the largest,
# before hold repair sees the tree.
# The detailed routes added up to 3 ps to a clock gate's slew, so the aim on
# the global routes is 5 ps under the builder's.
set leaf_sizes {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set leaf_slew_aim [expr {$max_slew - 5}]
set upsized 0
set largest_leaves {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
      break
    }
  }
  if {$driver eq "" || ![llength $registers]} {
    continue
  }
  while {[set size [lsearch $leaf_sizes [[$driver getMaster] getName]]] >= 0 && $size < [llength $leaf_sizes] - 1} {
    set worst 0
    foreach pin [lindex $registers 0] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $leaf_slew_aim} {
      break
    }
    puts [format "route: %s drives %s with %.1f ps, now %s" [$driver getName] [$net getName] $worst [lindex $leaf_sizes [expr {$size + 1}]]]
    $driver swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes [expr {$size + 1}]]]
    incr upsized
  }
  if {[lsearch $leaf_sizes [[$driver getMaster] getName]] == [llength $leaf_sizes] - 1} {
    lappend largest_leaves [list $net $driver [lindex $registers 0]]
  }
}
puts "route: $upsized clock leaf buffers upsized"

# clock leaves past the largest buffer
# A leaf that the largest buffer still serves over the aim is split (one
# lane clock gate read 51.8 ps at SS after detailed routing, at the far end
# of a leaf that spans 33 um and also drives six bank clock buffers). A copy
# of its buffer, on the same input net and so at the same depth of the tree,
# is set among the registers and clock gates of the leaf that lie beyond half
# the farthest one's distance from the buffer, and takes them over; spare
# flops stay where they are. The copy's input wire is longer, its output
# wires are short, and the loads it takes keep their latency within a few ps.
proc split_leaf {net driver} {
  set block [ord::get_db_block]
  lassign [$driver getLocation] driver_x driver_y
  set loads {}
  set farthest 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    # Spare flops stay on the leaf that the tree builder gave them.
    if {[$inst isDoNotTouch]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set farthest [expr {max($farthest, $distance)}]
    lappend loads [list $iterm $distance $x $y]
  }
  set far {}
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load iterm distance x y
    if {$distance > $farthest / 2} {
      lappend far $iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {![llength $far]} {
    error "clock leaf [$net getName] has no register or clock gate to split off"
  }
  set name [$driver getName]_split
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $copy_net
    }
  }
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  return [list $name [llength $far]]
}
set split 0
foreach leaf $largest_leaves {
  lassign $leaf net driver pins
  set worst 0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= $leaf_slew_aim} {
    continue
  }
  lassign [split_leaf $net $driver] copy moved
  puts [format "route: %s drives %s with %.1f ps at the largest size; %s takes %d far loads" \
    [$driver getName] [$net getName] $worst $copy $moved]
  incr split
}
puts "route: $split clock leaves split"

# The split leaves' new nets have no global route until the incremental
# session ends, and repair would time them without wire. They are routed
# first, and the budgets are taken again on the finished tree.
global_route -end_incremental
estimate_parasitics -global_routing
read_constraints_again

# repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
set_placement_padding -instances [get_cells $eco_room_cells] -left $eco_room_padding -right $eco_room_padding
detailed_placement
global_route -end_incremental
check_placement

# detailed route
detailed_route -output_drc $results/7_route.drc -verbose 1

# violations and knots (flow/route_knots.tcl): every marker counts
source flow/route_knots.tcl
lassign [route_knots $results/7_route.drc] violations
write_db $results/7_route.odb
write_def $results/7_route.def
puts "route: $violations violations left by the router"
if {$violations} {
  error "the router left $violations violations, listed in $results/7_route.drc"
}

# timing on extracted wires
# The timer takes the extraction from a parasitics file only.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/7_route.spef
read_spef $results/7_route.spef
read_constraints_again
report_worst_slack -max -digits 1 > $results/7_route.timing
report_tns -max -digits 1 >> $results/7_route.timing
report_worst_slack -min -digits 1 >> $results/7_route.timing
report_tns -min -digits 1 >> $results/7_route.timing
foreach corner {ss ff ss_shift ff_shift} {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end -digits 1 >> $results/7_route.timing
  }
}
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/7_route.timing
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/7_route.timing
report_design_area >> $results/7_route.timing
report_cell_usage > $results/7_route.cells
