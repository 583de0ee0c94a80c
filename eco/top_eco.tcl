# Top ECO: the allocator's priority register toggles

source flow/asap7.tcl
source flow/quelea_agg.tcl
set results $::env(RESULTS)
set route [expr {$::env(ROUTE) ne "0"}]
set stage [expr {$route ? "final" : "placed"}]

read_db $results/start.odb
set db [ord::get_db]
set block [ord::get_db_block]

# corners
define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
  read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}
read_liberty -corner ss $::env(BANK_SLOW_LIB)
read_liberty -corner ff $::env(BANK_FAST_LIB)
set_mode func
if {$route} {
  set ::clock_tree_built 1
}
read_sdc $flow_sdc
if {$route} {
  set_propagated_clock [all_clocks]
}

# shift mode
set_mode shift
define_scene ss_shift -mode shift -liberty [concat $slow_libs $::env(BANK_SLOW_LIB)]
define_scene ff_shift -mode shift -liberty [concat [string map {_SS_ _FF_} $slow_libs] $::env(BANK_FAST_LIB)]
read_sdc $shift_sdc
if {$route} {
  set_propagated_clock [all_clocks]
}
set_mode func
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# The kit's cell names tell whether a gate inverts.
proc inverts {inst} {
  set name [master_of $inst]
  if {[regexp {^(INV|NAND|NOR|AOI|OAI)} $name]} {
    return 1
  }
  if {[regexp {^(BUF|HB|AND|OR|AO|OA)} $name]} {
    return 0
  }
  error "eco: no polarity known for [$inst getName] ($name)"
}

# priority register
# Synthesis keeps the RTL's polarity, so the base register loads 0 from a
# tie-low cell, and QN carries the inverse of the order select. Repair may
# have buffered the tie's net on its way to the register.
set registers {}
foreach inst [$block getInsts] {
  if {[string match u_allocator.descending* [$inst getName]] && [string match SDF* [master_of $inst]]} {
    lappend registers $inst
  }
}
if {[llength $registers] != 1} {
  error "eco: [llength $registers] priority registers in the allocator, one expected"
}
set register [lindex $registers 0]
set state_n [[$register findITerm QN] getNet]
if {$state_n eq "NULL"} {
  error "eco: [$register getName] has no QN net"
}
set constant [[$register findITerm D] getNet]
set source $constant
set tie [driver_of $source]
while {$tie ne "" && [regexp {^(BUF|HB)} [master_of [$tie getInst]]]} {
  set source [[[$tie getInst] findITerm A] getNet]
  set tie [driver_of $source]
}
if {$tie eq "" || ![string match TIELO* [master_of [$tie getInst]]]} {
  error "eco: [$register getName] loads from [$source getName], not from a tie-low cell"
}
set tie [$tie getInst]
set register_place [center $register]
puts "eco: [$register getName] ([master_of $register]) loads 0 from [$tie getName] through [$constant getName]"

# core reset
# The second stage of the core reset synchronizer holds QN high in reset.
# Behind the scan bypass gate, buffers and inverters spread the reset, and
# the new gate takes the active-low net with a load nearest the register.
set stages {}
foreach inst [$block getInsts] {
  if {[string match u_core_reset_sync.second_stage* [$inst getName]]} {
    lappend stages $inst
  }
}
if {[llength $stages] != 1} {
  error "eco: [llength $stages] second stages in the core reset synchronizer"
}
set bypass {}
foreach iterm [[[[lindex $stages 0] findITerm QN] getNet] getITerms] {
  if {[$iterm isInputSignal] && ![regexp {^(DFF|SDF|ASYNC)} [master_of [$iterm getInst]]]} {
    lappend bypass [$iterm getInst]
  }
}
set bypass [lsort -unique $bypass]
if {[llength $bypass] != 1} {
  error "eco: the core reset synchronizer feeds [llength $bypass] gates, one expected"
}
set bypass [lindex $bypass 0]

set front [list [list [output_net $bypass] [expr {1 - [inverts $bypass]}]]]
set reset_net ""
set reset_distance {}
while {[llength $front]} {
  lassign [lindex $front end] net high
  set front [lrange $front 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [master_of $inst]]} {
      lappend front [list [output_net $inst] [expr {$high ^ [inverts $inst]}]]
    } elseif {!$high} {
      set gap [distance [center $inst] $register_place]
      if {$reset_distance eq "" || $gap < $reset_distance} {
        set reset_net $net
        set reset_distance $gap
      }
    }
  }
}
if {$reset_net eq ""} {
  error "eco: no active-low core reset net behind [$bypass getName]"
}
puts "eco: core reset [$reset_net getName] behind [$bypass getName] ([master_of $bypass])"

# routing session
# The incremental router follows every net whose pins change from here on.
if {$route} {
  global_route -start_incremental
}

# edit
# Next state: rst_n AND QN, so the register clears in reset and toggles
# otherwise.
set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] u_allocator.descending_toggle]
set next_state [odb::dbNet_create $block u_allocator.descending_next]
[$register findITerm D] disconnect
[$register findITerm D] connect $next_state
[$gate findITerm A] connect $reset_net
[$gate findITerm B] connect $state_n
[$gate findITerm Y] connect $next_state
set removed {}
set touched [list $next_state $state_n $reset_net]
set loads 0
foreach iterm [$constant getITerms] {
  if {[$iterm isInputSignal]} {
    incr loads
  }
}
if {$loads == 0 && $source eq $constant} {
  lappend removed [$tie getName]
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $constant
} else {
  lappend touched $constant
}
global_connect
puts "eco: added [$gate getName] ([master_of $gate]), removed [llength $removed] ([join $removed {, }])"

# places
# The flow keeps free sites beside the register in its row. Fill there goes
# first, the gate starts right of the register, and every other cell is
# locked while the placer legalizes it, so nothing else moves.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set box [$register getBBox]
set room_left [expr {[$box xMin] - $eco_room_padding * $site_width}]
set room_right [expr {[$box xMax] + $eco_room_padding * $site_width}]
set fill_removed 0
foreach inst [$block getInsts] {
  if {![string match FILLER* [master_of $inst]]} {
    continue
  }
  set fill [$inst getBBox]
  if {[$fill yMin] < [$box yMax] && [$fill yMax] > [$box yMin] && [$fill xMin] < $room_right && [$fill xMax] > $room_left} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco: $fill_removed fill cells taken out beside the register"

$gate setOrient [$register getOrient]
$gate setLocation [$box xMax] [$box yMin]
$gate setPlacementStatus PLACED
set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $gate && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set dbu [$block getDbUnitsPerMicron]
puts [format "eco: %s at %s, %.2f um from the register" [$gate getName] [$gate getLocation] \
  [expr {double([distance [center $gate] $register_place]) / $dbu}]]

# timing through the register
estimate_parasitics -placement
set report $results/$stage.eco_timing
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -scenes ss -from [get_cells [$register getName]] -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -scenes ss -to [get_pins [$register getName]/D] -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes ff -to [get_pins [$register getName]/D] -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

if {!$route} {
  write_db $results/$stage.odb
  write_def $results/$stage.def
  write_verilog $results/$stage.v
  exit
}

# touched nets
# Every net that gained or lost a pin loses its wires and is routed again.
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $results/final_route.drc -verbose 1

# fill and final files
# Extraction drops the router's patches, so the files are written first.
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
report_checks -path_delay max -scenes ss -from [get_cells [$register getName]] -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/final.timing
report_checks -path_delay min -scenes ff -to [get_pins [$register getName]/D] -format full_clock_expanded -digits 1 >> $results/final.timing
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/final.timing
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/final.timing
report_design_area >> $results/final.timing
report_cell_usage > $results/final.cells
