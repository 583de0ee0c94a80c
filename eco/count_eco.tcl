# ECO 3: saturating count, in metal and vias only, on the spares of the routed ECO bank

source flow/asap7.tcl
source flow/agg_bank.tcl
source eco/cones.tcl
source flow/spares.tcl
set results $::env(RESULTS)

source eco/upper_wire.tcl
read_db $results/start.odb
set block [ord::get_db_block]
eco::index_registers $block
# The start's routing as DEF text, from which a net's wire is read element by
# element when its upper part is kept.
write_def $results/start.def
set handle [open $results/start.def]
set start_def [read $handle]
close $handle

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
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $results/start.spef

# start state
# Every cell keeps its place and size, so the script records them and
# stops if anything differs at the end.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set clock_nets {}
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [pin_name $iterm]
  }
  dict set start_pins [$net getName] $pins
}

global_route -start_incremental

# spares
# A spare of the count cluster is taken nearest to the place that it serves.
# Its inputs leave their tie nets, which are routed again.
set used {}
set touched {}
proc take_spare {cell x y} {
  set master [spare_master_name $cell R]
  set best ""
  set best_distance 1e18
  foreach inst [$::block getInsts] {
    if {![string match spare_count_* [$inst getName]] || [$inst getName] in $::used
        || [[$inst getMaster] getName] ne $master} {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco3: no spare $master left in the count cluster"
  }
  lappend ::used [$best getName]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
      lappend ::touched $net
    }
  }
  return $best
}

proc new_net {name} {
  set net [odb::dbNet_create $::block eco3_$name]
  lappend ::touched $net
  return $net
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
  lappend ::touched $net
}

proc register {name} {
  set inst [eco::database_register [eco::escaped $name]]
  if {$inst eq ""} {
    error "eco3: no register $name"
  }
  return $inst
}

proc qn {name} {
  return [[[register $name] findITerm QN] getNet]
}

# count bits
# The adder's output for each count bit feeds the history register, both
# count arrays and the eight spill entries through buffers and inverters.
# Some bits leave the adder as a complement and reach their loads through
# inverters, so the output is found from each load back to the first other
# gate, with the parity of the inverters on the way. Every load of a bit
# must meet the same output.
proc source_of {iterm} {
  set net [$iterm getNet]
  set parity 0
  while {1} {
    set driver [eco::driver_of $net]
    if {$driver eq ""} {
      error "eco3: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      set parity [expr {1 - $parity}]
    } elseif {![string match BUF* $master]} {
      return [list $net $parity]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set roots {}
for {set bit 0} {$bit < 32} {incr bit} {
  set loads [list [[register "u_accumulate.history_count\[$bit\]"] findITerm D]]
  foreach array {u_way0_count_max u_way1_count_max} {
    lappend loads [[$block findInst $array.u_macro] findITerm "wdata_in\[$bit\]"]
  }
  for {set entry 0} {$entry < 8} {incr entry} {
    lappend loads [[register "u_spill.g_entry\[$entry\].beat\[[expr {117 + $bit}]\]"] findITerm D]
  }
  set sources {}
  foreach load $loads {
    lappend sources [source_of $load]
  }
  set sources [lsort -unique $sources]
  if {[llength $sources] != 1} {
    error "eco3: the loads of count bit $bit meet [llength $sources] adder outputs"
  }
  lassign [lindex $sources 0] root parity
  lappend roots $root
  set inverted_bit($bit) $parity
}
if {$inverted_bit(4)} {
  error "eco3: count bit 4 leaves the adder inverted"
}

# Each adder output moves to a net of its own, and its old net takes the OR
# of the total and the carry, so the trees behind it and their wires' ends
# stay as they are. An output that carries the complement takes the AND of
# its total and the inverted carry instead.
set totals {}
for {set bit 0} {$bit < 32} {incr bit} {
  set root [lindex $roots $bit]
  set driver [eco::driver_of $root]
  set total [new_net count_total_$bit]
  set anchor($bit) [[$driver getInst] getLocation]
  regexp {x(\d+)} [[[$driver getInst] getMaster] getName] -> drive($bit)
  $driver disconnect
  $driver connect $total
  lappend totals $total
  lappend touched $root
}

# zeros of the high count bits
# The registers offer QN only, so an OR of the QN pins is 1 when a bit is 0.
# Seven OR4 take bits 4 to 31 of each operand register, and an OR4 and an
# OR3 join them into two halves.
foreach register {history_count stage_operand_count} {
  set groups {}
  for {set group 0} {$group < 7} {incr group} {
    set first [register "u_accumulate.$register\[[expr {4 + 4 * $group}]\]"]
    set inst [take_spare OR4x1 {*}[$first getLocation]]
    foreach pin {A B C D} offset {0 1 2 3} {
      connect $inst $pin [qn "u_accumulate.$register\[[expr {4 + 4 * $group + $offset}]\]"]
    }
    set out [new_net ${register}_zero_$group]
    connect $inst Y $out
    lappend groups $out
  }
  set low [take_spare OR4x1 {*}[$inst getLocation]]
  foreach pin {A B C D} net [lrange $groups 0 3] {
    connect $low $pin $net
  }
  set zero($register,low) [new_net ${register}_zero_low]
  connect $low Y $zero($register,low)
  set high [take_spare OR3x1 {*}[$inst getLocation]]
  foreach pin {A B C} net [lrange $groups 4 6] {
    connect $high $pin $net
  }
  set zero($register,high) [new_net ${register}_zero_high]
  connect $high Y $zero($register,high)
}

# forward select
# The forward register's QN starts the bank's worst path, the sum's operand
# select, and every buffer on it is part of that path. The select therefore
# reads the inverter behind QN with the most setup slack, and a spare
# inverter on that makes the complement.
set forward_qn [qn u_accumulate.forward]
set forward_true ""
foreach iterm [$forward_qn getITerms] {
  set inst [$iterm getInst]
  set output [$inst findITerm Y]
  if {![$iterm isInputSignal] || $output eq "NULL" || [$output getNet] eq "NULL" || [string match spare_* [$inst getName]]
      || ![string match INV* [[$inst getMaster] getName]]} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/Y] slack_max]
  if {$forward_true eq "" || $slack > $true_slack} {
    set forward_true [$output getNet]
    set true_slack $slack
  }
}
if {$forward_true eq ""} {
  error "eco3: the forward register has no inverter on QN"
}
set inverter [take_spare INVx2 {*}[[[eco::driver_of $forward_true] getInst] getLocation]]
connect $inverter A $forward_true
set forward_inverted [new_net forward_inverted]
connect $inverter Y $forward_inverted
puts [format "eco3: forward select from %s (%.1f ps) and a spare inverter on it" [$forward_true getName] $true_slack]

lassign $anchor(4) x y
foreach half {low high} {
  set select [take_spare AO22x1 $x $y]
  connect $select A1 $forward_true
  connect $select A2 $zero(history_count,$half)
  connect $select B1 $forward_inverted
  connect $select B2 $zero(stage_operand_count,$half)
  set selected($half) [new_net select_$half]
  connect $select Y $selected($half)
}

# carry
# The carry is 1 when neither half of the selected operand has a 0 and bit 4
# of the total is 0. It drives four buffers of eight bits and the flag.
set carry_gate [take_spare NOR3x2 $x $y]
connect $carry_gate A $selected(low)
connect $carry_gate B $selected(high)
connect $carry_gate C [lindex $totals 4]
set carry [new_net carry]
connect $carry_gate Y $carry

set branches {}
for {set branch 0} {$branch < 4} {incr branch} {
  set buffer [take_spare BUFx6f {*}$anchor([expr {$branch * 8 + 4}])]
  connect $buffer A $carry
  set out [new_net carry_$branch]
  connect $buffer Y $out
  lappend branches $out
}

# gate on each count bit
# Each gate drives what the adder's output drove, so a strong driver's bit
# takes an OR2x4 while one is left.
for {set bit 0} {$bit < 32} {incr bit} {
  set branch [lindex $branches [expr {$bit / 8}]]
  if {$inverted_bit($bit)} {
    set inverter [take_spare INVx2 {*}$anchor($bit)]
    connect $inverter A $branch
    set branch [new_net carry_inverted_$bit]
    connect $inverter Y $branch
    set inst [take_spare AND2x2/L {*}$anchor($bit)]
  } elseif {$drive($bit) >= 5 && ![catch {take_spare OR2x4/L {*}$anchor($bit)} strong]} {
    set inst $strong
  } else {
    set inst [take_spare OR2x2/L {*}$anchor($bit)]
  }
  connect $inst A [lindex $totals $bit]
  connect $inst B $branch
  connect $inst Y [lindex $roots $bit]
}

# overflow flag
# The count's term joins the flag behind its next-state gate, at the D pin.
# The sum's carry reaches that gate on a branch of the net that ends the
# bank's worst path, which must take no more load. The term that pairs with
# the sum's carry there is the table write, and it enables the count's carry
# too.
set sum_gate [[eco::driver_of [eco::root [[[register "u_accumulate.history_sum\[0\]"] findITerm D] getNet]]] getInst]
set carry_roots {}
foreach iterm [$sum_gate getITerms] {
  if {[$iterm isInputSignal]} {
    lappend carry_roots [eco::root [$iterm getNet]]
  }
}
set flag_next [[[register u_accumulate.sum_overflow] findITerm D] getNet]
set next_state [[eco::driver_of $flag_next] getInst]
set carry_pin ""
foreach iterm [$next_state getITerms] {
  if {[$iterm isInputSignal] && [eco::root [$iterm getNet]] in $carry_roots} {
    set carry_pin [[$iterm getMTerm] getName]
  }
}
if {![regexp {^([A-Z])\d$} $carry_pin -> term]} {
  error "eco3: the flag's next-state gate takes no branch of the sum's carry"
}
set partners {}
foreach iterm [$next_state getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {[$iterm isInputSignal] && [string match ${term}* $pin] && $pin ne $carry_pin} {
    lappend partners [$iterm getNet]
  }
}
if {[llength $partners] != 1} {
  error "eco3: the sum's carry at [$next_state getName]/$carry_pin pairs with [llength $partners] terms"
}
set flag_or [take_spare AO21x1 {*}[$next_state getLocation]]
connect $flag_or A1 $carry
connect $flag_or A2 [lindex $partners 0]
set sum_term [new_net flag_sum]
[$next_state findITerm Y] disconnect
[$next_state findITerm Y] connect $sum_term
connect $flag_or B $sum_term
connect $flag_or Y $flag_next
puts "eco3: flag takes the count's carry behind [$next_state getName], with the write term on $term"

# the spares taken are held again
foreach name $used {
  [$block findInst $name] setDoNotTouch 1
}
puts "eco3: [llength $used] spares used"
set record [open $results/used_spares.txt w]
puts $record "# generated by eco/count_eco.tcl: spares that ECO 3 uses"
puts $record [join [lsort -dictionary $used] \n]
close $record

# held wires
# The detailed router also rips up wires of nets that it was not asked to
# route, clock nets among them. So every other net's wire is taken off its
# net and kept, and its shapes stand in as special wiring, which the router
# treats as fixed. After routing the kept wires go back unchanged.
proc hold_wires {nets} {
  set held {}
  set shape [odb::dbShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  return $held
}

proc release_wires {held} {
  foreach pair $held {
    lassign $pair net wire
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
}

proc route_faults {report} {
  set faulty {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend faulty $name
    }
  }
  close $file
  return [lsort -unique $faulty]
}

# routing
# Only the nets whose pins changed are routed again, and only on
# $upper_wire_top and below, so that the masks above it stay as they are.
# A net whose wire reaches above that layer keeps that wire and its
# unchanged parts; only its parts whose pins change are routed again
# (eco/upper_wire.tcl). Every other such net loses its wire.
set touched [lsort -unique $touched]
set splits {}
foreach net $touched {
  if {$net in $clock_nets} {
    error "eco3: clock net [$net getName] would be routed again"
  }
  set name [$net getName]
  if {[$net getWire] ne "NULL" && [dict exists $start_pins $name]} {
    set elements [def_net_routing $start_def $name]
    set upper 0
    foreach element $elements {
      incr upper [element_is_upper $element]
    }
    if {$upper} {
      lappend splits [split_upper $net $elements [dict get $start_pins $name]]
      continue
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set parts {}
set split_nets {}
foreach record $splits {
  lappend split_nets [lindex $record 0]
  lappend parts {*}[lindex $record 3]
}
set touched [concat $touched $parts]
puts "eco3: [expr {[llength $touched] - [llength $parts] - [llength $splits]}] nets routed again whole, [llength $parts] parts of [llength $splits] nets with wire above $upper_wire_top"
set_routing_layers -signal [lindex [split $signal_layers -] 0]-$upper_wire_top -clock $clock_layers
global_route -end_incremental

set others {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && $net ni $touched} {
    lappend others $net
  }
}
set held [hold_wires $others]
puts "eco3: [llength $held] wires held"
detailed_route -output_drc $results/final_route.drc -verbose 1 -top_routing_layer $upper_wire_top

# faults
# A fault between two routed nets routes both again, one between a new wire
# and a held one the new net alone, for up to three rounds. Markers above the
# top layer on a split net or its parts are left out: they stand on the
# trunk's vias, whose wires are not there while the parts are routed, and the
# check of the whole bank below sees the joined nets.
for {set round 1} {$round <= 3} {incr round} {
  set faulty {}
  foreach name [route_faults $results/final_route.drc] {
    set net [$block findNet $name]
    if {$net ne "NULL" && $net in $touched && !(($net in $parts || $net in $split_nets) && [only_upper_markers $results/final_route.drc $name])} {
      lappend faulty $net
    }
  }
  if {![llength $faulty]} {
    break
  }
  puts "eco3: round $round routes [llength $faulty] nets of faults again"
  global_route -start_incremental
  foreach net $faulty {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/final_route.drc -verbose 1 -top_routing_layer $upper_wire_top
}
release_wires $held

# the split nets joined again, from a DEF of the routed parts
write_def $results/parts.def
set handle [open $results/parts.def]
set parts_def [read $handle]
close $handle
file delete $results/parts.def
foreach record $splits {
  join_upper $record $parts_def
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# checks of the whole routed bank: the rules, where only the markers between
# two register files may stand, as at the ECO bank's route step; and the
# wiring, where a net left with fewer than two pins may keep dead ends.
check_route_rules $results/final_check.drc
set faults [route_faults $results/final_check.drc]
if {[llength $faults]} {
  error "eco3: routing faults remain on [llength $faults] nets, see $results/final_check.drc"
}
set dead {}
foreach fault [wiring_faults $results/final_wiring.txt] {
  lassign $fault kind name
  set net [$block findNet $name]
  if {$kind ne "DeadEnd" || $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    error "eco3: wiring fault $kind on $name, see $results/final_wiring.txt"
  }
  dict incr dead $name
}
dict for {name count} $dead {
  puts "eco3: $name keeps $count dead ends: it has one pin left, and its wire above $upper_wire_top stays"
}
puts "eco3: wiring check: [llength [dict keys $dead]] nets with dead ends, no other fault"

# base layers
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "eco3: $name is new"
    incr changed
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    puts "eco3: $name changed"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "eco3: $changed cells differ from the start"
}

global_connect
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
report_checks -path_delay max -scenes ss -through [get_nets eco3_carry] -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/final.timing
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/final.timing
