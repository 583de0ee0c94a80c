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

# spare flops
# The tree serves them and the chains are in their final order, so the
# flops are held like the other spares from here on.
source flow/spares.tcl
hold_spare_flops

# bank leaves
# The tree builder balances a bank's clock pin on the latest leaf that the
# bank's view gives, so the bank's register files, which the bank clocks
# about 50 ps ahead of its flops on purpose, land below every top register.
# A delay stage at each bank pin puts the middle of the bank's leaves on the
# mean of the top's registers. The bank's interface has over 100 ps of setup
# slack either way, and its input hold about 60 ps at FF.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/bank_tree.tcl
set bank_tree [tree_delays $results/${bank_cell}_ss.lib clk_core]
set bank_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $bank_cell"] -filter "name == clk_core"]
# The view's delays carry no derate, so the arrivals are taken without one
# too; the constraints are read again below. With both corners loaded the
# late arrivals are the slow corner's. They run a few ps behind the midway
# arrivals that the clock figures use, so the banks' leaves land about 5 ps
# late of the middle, which the top's registers leave room for.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
proc nominal_arrival {pin} {
  get_property $pin arrival_max_rise
}
proc bank_shortfall {pin register_mean} {
  set slew [get_property $pin slew_max_rise]
  set middle [expr {[nominal_arrival $pin] + ([interpolate [dict get $::bank_tree min] $slew] + [interpolate [dict get $::bank_tree max] $slew]) / 2.0}]
  expr {$register_mean - $middle}
}
set register_pins [get_pins [lmap pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $bank_cell} continue
  get_full_name $pin
}]]
set register_mean [expr {[tcl::mathop::+ {*}[lmap pin $register_pins {nominal_arrival $pin}]] / [llength $register_pins]}]
set db [ord::get_db]
set block [ord::get_db_block]
set buffer_masters [lsort -unique [lmap cell [get_lib_cells {*/BUFx*_ASAP7_75t_L */BUFx*_ASAP7_75t_R}] {
  set master [get_name $cell]
  if {[llength [lmap pattern $dont_use {if {[string match $pattern $master]} {set pattern} else continue}]]} continue
  set master
}]]
set bank_stages {}
foreach pin $bank_clock_pins {
  set name [get_full_name $pin]
  dict set bank_stages $name {}
  dict set bank_before $name [bank_shortfall $pin $register_mean]
  set shortfall [dict get $bank_before $name]
  while {[llength [dict get $bank_stages $name]] < 4} {
    set stage [insert_buffer -load_pins $pin -buffer_cell [lindex $clock_buffers 0] -buffer_name bank_delay -net_name bank_delay]
    estimate_parasitics -placement
    if {$stage eq ""} {
      error "no delay stage could be put before $name"
    }
    set after [bank_shortfall $pin $register_mean]
    # A stage that overshoots is taken out, since a weaker buffer in the
    # stages before makes up what is left.
    if {$after < 0} {
      remove_buffers [list $stage]
      estimate_parasitics -placement
      break
    }
    dict lappend bank_stages $name [get_full_name $stage]
    set shortfall $after
  }
}
detailed_placement
estimate_parasitics -placement

# Each stage in turn then takes the buffer, of any size and threshold, that
# leaves the least shortfall within the slew aim, twice over.
proc stage_slew {pin stages} {
  set slews [list [get_property $pin slew_max_rise]]
  foreach stage $stages {
    lappend slews [get_property [get_pins $stage/A] slew_max_rise]
  }
  tcl::mathfunc::max {*}$slews
}
foreach pin $bank_clock_pins {
  set name [get_full_name $pin]
  set stages [dict get $bank_stages $name]
  set shortfall [bank_shortfall $pin $register_mean]
  foreach pass {1 2} {
    foreach stage $stages {
      set inst [$block findInst $stage]
      set best [[$inst getMaster] getName]
      foreach master $buffer_masters {
        $inst swapMaster [$db findMaster $master]
        estimate_parasitics -placement
        set trial [bank_shortfall $pin $register_mean]
        if {abs($trial) < abs($shortfall) && [stage_slew $pin $stages] <= $max_slew} {
          set best $master
          set shortfall $trial
        }
      }
      $inst swapMaster [$db findMaster $best]
    }
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
set bank_delay_cells {}
foreach pin $bank_clock_pins {
  set name [get_full_name $pin]
  set stages [dict get $bank_stages $name]
  set bank_delay_cells [concat $bank_delay_cells $stages]
  puts [format "bank leaves: %s %.1f ps short of the register mean %.1f ps, %d stages (%s), %.1f ps left" \
    $name [dict get $bank_before $name] $register_mean [llength $stages] \
    [join [lmap stage $stages {[[$block findInst $stage] getMaster] getName}] " "] [bank_shortfall $pin $register_mean]]
}
set_dont_touch [get_cells $bank_delay_cells]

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
