# ECO 3 trial: saturating count with new cells on a copy of the routed ECO bank

source flow/asap7.tcl
source flow/agg_bank.tcl
source eco/cones.tcl
set results $::env(RESULTS)

# Variant new places each new cell where it serves and lets repair size it.
# Variant cluster stands for unsized spares, with cells of fixed size that
# start in one block beside the count registers and no repair.
set variant $::env(VARIANT)
if {$variant ni {new cluster}} {
  error "eco3: unknown variant $variant"
}

# The cluster's bit gates are LVT x2, and the cluster sits at the mean place
# of the count registers from bit 16 up, next to the adder's last outputs.
# BIT_VT, BIT_SIZE and CLUSTER_FROM change them for a comparison.
set bit_vt L
set bit_size 2
set cluster_from 16
foreach {name variable} {BIT_VT bit_vt BIT_SIZE bit_size CLUSTER_FROM cluster_from} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

read_db $results/start.odb
set block [ord::get_db_block]
eco::index_registers $block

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

# count loop endpoints
set history_pins [get_pins u_accumulate.history_count*/D]
set write_pins {}
foreach pin [get_pins u_way*_count_max.u_macro/wdata_in*] {
  if {[regexp {wdata_in\[(\d+)\]$} [get_full_name $pin] -> bit] && $bit < 32} {
    lappend write_pins $pin
  }
}

proc report_stage {file stage} {
  set out [open $file w]
  puts $out "stage $stage"
  puts $out "setup wns [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]]"
  puts $out "hold wns [format %.1f [sta::worst_slack -min]] tns [format %.1f [sta::total_negative_slack -min]]"
  close $out
  report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay max -scenes ss -to $::history_pins -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay max -scenes ss -to $::write_pins -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded -digits 1 >> $file
}

proc least_slack {pins} {
  set least 1e9
  foreach pin $pins {
    set least [expr {min($least, [get_property $pin slack_max])}]
  }
  return $least
}

proc summary {stage} {
  puts [format "eco3: %-20s setup %6.1f ps, hold %5.1f ps, count loop %6.1f ps, count write data %6.1f ps" \
    $stage [sta::worst_slack -max] [sta::worst_slack -min] [least_slack $::history_pins] [least_slack $::write_pins]]
}

# before
read_spef $results/start.spef
report_stage $results/before.timing before
summary "before, extracted"

# places of the count logic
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
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      set parity [expr {1 - $parity}]
    } elseif {![string match BUF* $master]} {
      return [list $net $parity]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set places [open $results/places.txt w]
puts $places "bit driver cell x y inverted loads"
set roots {}
for {set bit 0} {$bit < 32} {incr bit} {
  set loads [list [[eco::database_register [eco::escaped "u_accumulate.history_count\[$bit\]"]] findITerm D]]
  foreach array {u_way0_count_max u_way1_count_max} {
    lappend loads [[$block findInst $array.u_macro] findITerm "wdata_in\[$bit\]"]
  }
  for {set entry 0} {$entry < 8} {incr entry} {
    set name "u_spill.g_entry\[$entry\].beat\[[expr {117 + $bit}]\]"
    lappend loads [[eco::database_register [eco::escaped $name]] findITerm D]
  }
  set sources {}
  set text {}
  foreach load $loads {
    lappend sources [source_of $load]
    lassign [[$load getInst] getLocation] x y
    lappend text "[[$load getInst] getName]/[[$load getMTerm] getName]@[expr {$x / 1000.0}],[expr {$y / 1000.0}]"
  }
  set sources [lsort -unique $sources]
  if {[llength $sources] != 1} {
    error "eco3: the loads of count bit $bit meet [llength $sources] adder outputs"
  }
  lassign [lindex $sources 0] root parity
  set driver [eco::driver_of $root]
  lassign [[$driver getInst] getLocation] x y
  puts $places "$bit [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $parity [join $text { }]"
  lappend roots $root
  set inverted_bit($bit) $parity
}
set sum_x 0
set sum_y 0
set count 0
set inverted 0
foreach register {history_count stage_operand_count} {
  for {set bit 0} {$bit < 32} {incr bit} {
    set inst [eco::database_register [eco::escaped "u_accumulate.$register\[$bit\]"]]
    lassign [$inst getLocation] x y
    puts $places "register $register $bit [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
    if {$bit >= $cluster_from} {
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]] && $bit >= 4} {
        incr inverted
        break
      }
    }
  }
}
close $places
set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

# The flag's gate comes from the accumulate stage's cluster, placed at the
# mean of the sum and maximum registers.
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^u_accumulate\.(history_sum|stage_operand_sum|history_max)\\\[} [$inst getName]]} {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
set accumulate_centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
puts [format "eco3: count registers from bit %d centre (%.1f, %.1f) um, %d of 56 high bits have an inverter on QN" \
  $cluster_from [expr {[lindex $centre 0] / 1000.0}] [expr {[lindex $centre 1] / 1000.0}] $inverted]
puts [format "eco3: sum and maximum registers centre (%.1f, %.1f) um, from %d" \
  [expr {[lindex $accumulate_centre 0] / 1000.0}] [expr {[lindex $accumulate_centre 1] / 1000.0}] $count]

# estimates
# The same placement estimate times the loop before and after the cells go
# in, so that the two compare.
estimate_parasitics -placement
summary "before, estimated"

remove_fillers
set base_cell [dict create]
foreach inst [$block getInsts] {
  dict set base_cell [$inst getName] 1
}
set base_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    lappend base_nets $net
  }
}
set_global_routing_layer_adjustment M2-M5 0.25
global_route -start_incremental

# new cells
set added {}
set touched {}

proc gate {cell name {vt R}} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt] eco3_$name]
  lappend ::added $inst
  return $inst
}

proc net {name} {
  set net [odb::dbNet_create $::block eco3_$name]
  lappend ::touched $net
  return $net
}

proc wire {inst pin net} {
  [$inst findITerm $pin] connect $net
  lappend ::touched $net
}

proc qn {name} {
  return [[[eco::database_register [eco::escaped $name]] findITerm QN] getNet]
}

# count totals
# Each adder output moves to a net of its own, and its old net takes the OR
# of the total and the carry, so the buffer trees behind it stay as they
# are. An output that carries the complement takes the AND of its total and
# the inverted carry instead.
if {$inverted_bit(4)} {
  error "eco3: count bit 4 leaves the adder inverted"
}
set totals {}
for {set bit 0} {$bit < 32} {incr bit} {
  set root [lindex $roots $bit]
  set driver [eco::driver_of $root]
  set total [net count_total_$bit]
  $driver disconnect
  $driver connect $total
  lappend totals $total
  lappend touched $root
  set anchor($bit) [[$driver getInst] getLocation]
}

# zeros of the high count bits
# The registers offer QN only, so an OR of the QN pins is 1 when a bit is 0.
# Seven OR4 take bits 4 to 31 of each operand register, and an OR4 and an
# OR3 join them into two halves.
foreach register {history_count stage_operand_count} {
  set groups {}
  for {set group 0} {$group < 7} {incr group} {
    set inst [gate OR4x1 ${register}_zero_$group]
    foreach pin {A B C D} offset {0 1 2 3} {
      wire $inst $pin [qn "u_accumulate.$register\[[expr {4 + 4 * $group + $offset}]\]"]
    }
    set out [net ${register}_zero_$group]
    wire $inst Y $out
    lappend groups $out
  }
  set low [gate OR4x1 ${register}_zero_low]
  foreach pin {A B C D} net [lrange $groups 0 3] {
    wire $low $pin $net
  }
  set zero($register,low) [net ${register}_zero_low]
  wire $low Y $zero($register,low)
  set high [gate OR3x1 ${register}_zero_high]
  foreach pin {A B C} net [lrange $groups 4 6] {
    wire $high $pin $net
  }
  set zero($register,high) [net ${register}_zero_high]
  wire $high Y $zero($register,high)
}

# forward select
# The forward register's QN starts the bank's worst path, so the select
# reads the inverter and the buffer behind it that have the most slack.
set forward_qn [qn u_accumulate.forward]
set forward_true ""
set forward_inverted ""
foreach iterm [$forward_qn getITerms] {
  set inst [$iterm getInst]
  set output [$inst findITerm Y]
  if {![$iterm isInputSignal] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/Y] slack_max]
  set master [[$inst getMaster] getName]
  if {[string match INV* $master] && ($forward_true eq "" || $slack > $true_slack)} {
    set forward_true [$output getNet]
    set true_slack $slack
  }
  if {[string match BUF* $master] && ($forward_inverted eq "" || $slack > $inverted_slack)} {
    set forward_inverted [$output getNet]
    set inverted_slack $slack
  }
}
if {$forward_true eq "" || $forward_inverted eq ""} {
  error "eco3: the forward register has no inverter or no buffer on QN"
}
puts "eco3: forward from [$forward_true getName] and [$forward_inverted getName]"

foreach half {low high} {
  set select [gate AO22x1 select_$half]
  wire $select A1 $forward_true
  wire $select A2 $zero(history_count,$half)
  wire $select B1 $forward_inverted
  wire $select B2 $zero(stage_operand_count,$half)
  set selected($half) [net select_$half]
  wire $select Y $selected($half)
}

# carry
# The carry is 1 when neither half of the selected operand has a 0 and bit 4
# of the total is 0.
set carry_gate [gate NOR3x1 carry]
wire $carry_gate A $selected(low)
wire $carry_gate B $selected(high)
wire $carry_gate C [lindex $totals 4]
set carry [net carry]
wire $carry_gate Y $carry

# carry fan-out, four buffers of eight bits
set branches {}
for {set branch 0} {$branch < 4} {incr branch} {
  set buffer [gate BUFx6f carry_$branch]
  wire $buffer A $carry
  set out [net carry_$branch]
  wire $buffer Y $out
  lappend branches $out
}

# gate on each count bit
set vt R
set size 2
if {$variant eq "cluster"} {
  set vt $bit_vt
  set size $bit_size
}
for {set bit 0} {$bit < 32} {incr bit} {
  set branch [lindex $branches [expr {$bit / 8}]]
  if {$inverted_bit($bit)} {
    set inverter [gate INVx2 carry_inverted_$bit]
    wire $inverter A $branch
    set branch [net carry_inverted_$bit]
    wire $inverter Y $branch
    set inst [gate AND2x$size saturate_$bit $vt]
  } else {
    set inst [gate OR2x$size saturate_$bit $vt]
  }
  wire $inst A [lindex $totals $bit]
  wire $inst B $branch
  wire $inst Y [lindex $roots $bit]
  if {$variant eq "new"} {
    set eco::anchor($inst) $anchor($bit)
  }
}

# flag
# The count's term joins the flag behind its next-state gate, at the D pin.
# The sum's carry reaches that gate on a branch of the net that ends the
# bank's worst path, which must take no more load. The term that pairs with
# the sum's carry there is the table write, and it enables the count's carry
# too.
set sum_gate [[eco::driver_of [eco::root [[[eco::database_register [eco::escaped "u_accumulate.history_sum\[0\]"]] findITerm D] getNet]]] getInst]
set carry_roots {}
foreach iterm [$sum_gate getITerms] {
  if {[$iterm isInputSignal]} {
    lappend carry_roots [eco::root [$iterm getNet]]
  }
}
set flag_register [eco::database_register u_accumulate.sum_overflow]
set flag_next [[$flag_register findITerm D] getNet]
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
set flag_or [gate AO21x1 flag]
wire $flag_or A1 $carry
wire $flag_or A2 [lindex $partners 0]
set sum_term [net flag_sum]
[$next_state findITerm Y] disconnect
[$next_state findITerm Y] connect $sum_term
wire $flag_or B $sum_term
wire $flag_or Y $flag_next
if {$variant eq "new"} {
  set eco::anchor($flag_or) [$next_state getLocation]
}
puts "eco3: flag takes the count's carry behind [$next_state getName], with the write term on $term"

# cell count
proc cell_count {insts} {
  set count [dict create]
  foreach inst $insts {
    dict incr count [[$inst getMaster] getName]
  }
  set text {}
  foreach cell [lsort [dict keys $count]] {
    lappend text "$cell [dict get $count $cell]"
  }
  return [join $text {, }]
}
puts "eco3: [llength $added] cells added: [cell_count $added]"

# places
# Variant new starts each bit's gate at the adder output that it follows and
# every other cell at the mean of the cells that it connects to. The cluster
# starts every cell at the mean place of the count registers. The base cells
# are locked, so only the new cells move into free sites.
if {$variant eq "new"} {
  eco::seed_places $added
} else {
  foreach inst $added {
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  $flag_or setLocation {*}$accumulate_centre
}
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cell [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement
estimate_parasitics -placement
report_stage $results/placed.timing placed
summary "as placed, estimated"

# repair of the new cells, variant new
# Every base cell and net is dont_touch, so repair can only size the new
# cells and buffer the new nets. What it picks shows the drive that spares
# must offer.
set kept_cells {}
dict for {name value} $base_cell {
  if {[$block findInst $name] ne "NULL"} {
    lappend kept_cells $name
  }
}
set kept_nets {}
foreach net $base_nets {
  lappend kept_nets [$net getName]
}
set kept_cells [get_cells $kept_cells]
set kept_nets [get_nets $kept_nets]
set_dont_touch $kept_cells
set_dont_touch $kept_nets
if {$variant eq "new"} {
  foreach round {1 2} {
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin 20
    repair_timing -hold -hold_margin 10
    detailed_placement
  }
}
check_placement
unset_dont_touch $kept_cells
unset_dont_touch $kept_nets
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cell [$inst getName]]} {
    lappend new_cells $inst
  }
}
puts "eco3: [llength $new_cells] cells after repair: [cell_count $new_cells]"
estimate_parasitics -placement
report_stage $results/repaired.timing repaired
summary "repaired, estimated"

# routing of the touched nets
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![dict exists $base_cell [[$iterm getInst] getName]]} {
      lappend touched $net
      break
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco3: [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $results/trial_route.drc -verbose 1

# fill and files
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement
write_db $results/trial.odb
write_def $results/trial.def
write_verilog $results/trial.v

# after, on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/trial.spef
read_spef $results/trial.spef
report_stage $results/trial.timing after
report_checks -path_delay max -scenes ss -through [get_nets eco3_carry] -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/trial.timing
foreach pin {A2 B2} {
  report_checks -path_delay max -scenes ss -through [get_pins eco3_select_*/$pin] -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/trial.timing
}
report_checks -path_delay max -scenes ss -through [get_pins eco3_flag/A1] -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/trial.timing
summary "after, extracted"

# new cells and their places
set cells [open $results/new_cells.txt w]
puts $cells "cell master x y"
set sum_x 0
set sum_y 0
set min_x 1e9
set min_y 1e9
set max_x 0
set max_y 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $cells "[$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  incr sum_x $x
  incr sum_y $y
  set min_x [expr {min($min_x, $x)}]
  set min_y [expr {min($min_y, $y)}]
  set max_x [expr {max($max_x, $x)}]
  set max_y [expr {max($max_y, $y)}]
}
close $cells
set count [llength $new_cells]
puts [format "eco3: new cells centre (%.1f, %.1f) um, box (%.1f, %.1f) to (%.1f, %.1f) um" \
  [expr {$sum_x / 1000.0 / $count}] [expr {$sum_y / 1000.0 / $count}] \
  [expr {$min_x / 1000.0}] [expr {$min_y / 1000.0}] [expr {$max_x / 1000.0}] [expr {$max_y / 1000.0}]]
