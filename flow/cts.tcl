# Clock tree, repair at SS and FF, and legal placement

source flow/asap7.tcl
source flow/$::env(DESIGN).tcl
set results $::env(RESULTS)

read_db $results/5_place.odb

# corners
# The register file has a typical view only, which serves both.
define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
  read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}
read_sdc $flow_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um, while the M5 that the tree
# runs on has 19.
set_wire_rc -clock -layer M5

# register file clocks off
# The tree builder would put the register files on a macro tree of their own,
# clocked far ahead of the flops, so their clock pins stay off the net until
# the tree is built.
set db [ord::get_db]
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    foreach pin {rclk wclk} {
      [$inst findITerm $pin] disconnect
    }
  }
}

# clock gates
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster $clock_gate_cell]
  }
}

# tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter -max_skew $clock_max_skew
source flow/scan_reorder.tcl
report_cts -out_file $results/6_cts.tree

# spare flops
# The tree serves them and the chains are in their final order, so the
# flops are held like the other spares from here on.
source flow/spares.tcl
hold_spare_flops

# register file branch
# Each register file gets a buffer at its clock pins, and the six share a
# branch buffer. The branch is tried beside the driver of every ungated net
# of the tree and stays on the one that clocks the register files nearest
# 25 ps ahead of the flops. Clocking them early spares hold buffers at their
# inputs, which need 50 ps of hold, and costs the write paths as much.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sram_early 25
set target [expr {[register_clock_mean clk_core ss] - $sram_early}]

proc ungated {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc driver_location {net} {
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
}

proc sram_arrival {srams} {
  set sum 0.0
  foreach sram $srams {
    with_output_to_variable text {report_arrival -scene ss -digits 3 [get_pins [$sram getName]/rclk]}
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no clock arrival at [$sram getName]/rclk"
    }
    set sum [expr {$sum + $late}]
  }
  return [expr {$sum / [llength $srams]}]
}

# branch buffers
set branch_master [$db findMaster BUFx12f_ASAP7_75t_R]
set pin_master [$db findMaster BUFx16f_ASAP7_75t_R]
set branch_buffer [odb::dbInst_create $block $branch_master clkbuf_sram_branch]
set branch_net [odb::dbNet_create $block clknet_sram_branch]
$branch_net setSigType CLOCK
[$branch_buffer findITerm Y] connect $branch_net
foreach sram $srams {
  lassign [[$sram findITerm rclk] getAvgXY] found x y
  set name [string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block $pin_master clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm Y] connect $net
  foreach pin {rclk wclk} {
    [$sram findITerm $pin] connect $net
  }
  $buffer setLocation $x [expr {$y - [$pin_master getHeight]}]
  $buffer setPlacementStatus PLACED
}
$branch_buffer setPlacementStatus PLACED
global_connect

# branch point
set best ""
set best_gap 1e9
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net eq $branch_net || [string match clknet_sram_* [$net getName]]} {
    continue
  }
  if {![ungated $net]} {
    continue
  }
  [$branch_buffer findITerm A] connect $net
  $branch_buffer setLocation {*}[driver_location $net]
  estimate_parasitics -placement
  set arrival [sram_arrival $srams]
  puts [format "cts: branch on %s, register files at %.1f ps, target %.1f ps" [$net getName] $arrival $target]
  if {abs($arrival - $target) < $best_gap} {
    set best $net
    set best_gap [expr {abs($arrival - $target)}]
  }
  [$branch_buffer findITerm A] disconnect
}
[$branch_buffer findITerm A] connect $best
$branch_buffer setLocation {*}[driver_location $best]
estimate_parasitics -placement
puts [format "cts: register file branch on %s, %.1f ps against a target of %.1f ps" \
  [$best getName] [sram_arrival $srams] $target]

# constraints again
# Port budgets now count from the registers' mean clock arrival.
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# repair
set setup_margin 20
set hold_margin 10
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement

write_db $results/6_cts.odb
write_def $results/6_cts.def

# insertion delay
# The top balances its tree to the bank's registers with these figures.
estimate_parasitics -placement
set report [open $results/6_cts.insertion w]
puts $report "# corner mean_ps"
foreach corner {ss ff} {
  puts $report [format "%s %.1f" [string toupper $corner] [register_clock_mean clk_core $corner]]
}
close $report
report_clock_latency -digits 1 > $results/6_cts.clock
report_clock_skew -digits 1 >> $results/6_cts.clock
report_clock_skew -hold -digits 1 >> $results/6_cts.clock

# timing
report_worst_slack -max -digits 1 > $results/6_cts.timing
report_tns -max -digits 1 >> $results/6_cts.timing
report_worst_slack -min -digits 1 >> $results/6_cts.timing
report_tns -min -digits 1 >> $results/6_cts.timing
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/6_cts.timing
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/6_cts.timing
report_design_area >> $results/6_cts.timing
report_cell_usage > $results/6_cts.cells
