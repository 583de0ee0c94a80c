# Clock and utilization figures of one routed level at one corner and mode

source flow/asap7.tcl
source flow/$::env(DESIGN).tcl
set results $::env(RESULTS)
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)

# layout
# OpenROAD reads the final DEF where it can't read the router's database.
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$results/final.odb"}]
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lef] {
    read_lef $lef
  }
  if {[info exists bank_cell]} {
    read_lef $results/$bank_cell.lef
  }
  read_def $layout
} else {
  read_db $layout
}

# libraries
# One corner a session, since corners read together mix their latencies.
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
# The top reads the bank views that its layout was built with.
if {[info exists bank_cell]} {
  set bank_lib $results/${bank_cell}_[string tolower $corner].lib
  read_liberty $bank_lib
}

# constraints and parasitics
set ::clock_tree_built 1
read_sdc constraints/${top}_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $results/final.spef

set report [open $out w]
puts $report "# $top $corner $mode from $layout and $results/final.spef"
puts $report "# level corner mode clock figure value"

# utilization
# Cells with signal pins, taps and macros over the core, as sign-off counts it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc box_area {box units} {
  expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $units / $units}
}
set core [box_area [$block getCoreArea] $units]
set used {cells 0.0 taps 0.0 macros 0.0}
set counted {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [$master getType]
  set name [$master getName]
  if {![dict exists $counted $name]} {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    dict set counted $name [expr {
      [string match BLOCK* $kind] ? "macros" :
      [string match CORE* $kind] && $signals ? "cells" :
      [string match *WELLTAP* $kind] && !$signals ? "taps" : ""}]
  }
  set group [dict get $counted $name]
  if {$group ne "" && ($group ne "taps" || [$inst isPlaced])} {
    dict set used $group [expr {[dict get $used $group] + [box_area [$inst getBBox] $units]}]
  }
}
set utilization [expr {100.0 * [tcl::mathop::+ {*}[dict values $used]] / $core}]
puts $report [format "# core %.1f um2, cells %.1f, taps %.1f, macros %.1f" $core {*}[dict values $used]]
puts $report [format "%s %s %s - utilization_pct %.2f" $top $corner $mode $utilization]

# bank tree delay
source flow/bank_tree.tcl

if {[info exists bank_cell]} {
  set bank_tree [tree_delays $bank_lib clk_core]
}

# clock pins
proc number {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "[get_full_name $pin] has no $property (got '$value')"
  }
  return $value
}

proc arrival {pin} {
  expr {([number $pin arrival_min_rise] + [number $pin arrival_max_rise]) / 2.0}
}

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set gates [get_cells -filter "is_clock_gate"]
set gate_pins [get_pins -of_objects $gates -filter "is_clock && direction == input"]

# figures by clock
# Arrivals are midway between early and late, so the 5% derates cancel.
# Flops count for insertion and skew, and a bank counts for skew with its
# earliest and latest leaf. Slew is the worst at every clock pin that the
# tree drives: flops, clock gates, register files and banks.
set clocked {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set leaves {}
  set flop_times {}
  set slews {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set clocked [get_full_name $pin] $name
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ni $macro_masters} {
      set time [arrival $pin]
      lappend flop_times $time
      lappend leaves [list $time [get_full_name $pin]]
      lappend slews [list [number $pin slew_max] [get_full_name $pin] flop]
      continue
    }
    foreach macro_pin [get_pins -of_objects $cell -filter "is_clock && direction == input"] {
      lappend slews [list [number $macro_pin slew_max] [get_full_name $macro_pin] macro]
    }
    if {[info exists bank_cell] && [get_property $cell ref_name] eq $bank_cell} {
      set time [arrival $pin]
      set early [interpolate [dict get $bank_tree min] [number $pin slew_min_rise]]
      set late [interpolate [dict get $bank_tree max] [number $pin slew_max_rise]]
      lappend leaves [list [expr {$time + $early}] "[get_full_name $pin] plus the bank's earliest leaf"]
      lappend leaves [list [expr {$time + $late}] "[get_full_name $pin] plus the bank's latest leaf"]
    }
  }
  foreach pin $gate_pins {
    if {$name in [lmap gate_clock [get_property $pin clocks] {get_name $gate_clock}]} {
      lappend slews [list [number $pin slew_max] [get_full_name $pin] gate]
    }
  }
  if {![llength $flop_times]} {
    error "$name reaches no flop"
  }

  set insertion [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
  set leaves [lsort -real -index 0 $leaves]
  lassign [lindex $leaves 0] earliest earliest_pin
  lassign [lindex $leaves end] latest latest_pin
  set slews [lsort -real -index 0 $slews]
  set slew [lindex $slews end 0]

  puts $report [format "# %s: %d flops from %.1f to %.1f ps, %d clock pins for slew" $name [llength $flop_times] \
    [tcl::mathfunc::min {*}$flop_times] [tcl::mathfunc::max {*}$flop_times] [llength $slews]]
  puts $report [format "# %s: earliest leaf %.1f ps at %s" $name $earliest $earliest_pin]
  puts $report [format "# %s: latest leaf %.1f ps at %s" $name $latest $latest_pin]
  foreach kind {flop gate macro} {
    set worst [lsearch -inline -index 2 [lreverse $slews] $kind]
    if {[llength $worst]} {
      puts $report [format "# %s: worst %s slew %.1f ps at %s" $name $kind {*}[lrange $worst 0 1]]
    }
  }
  puts $report [format "%s %s %s %s insertion_ps %.1f" $top $corner $mode $name $insertion]
  puts $report [format "%s %s %s %s skew_ps %.1f" $top $corner $mode $name [expr {$latest - $earliest}]]
  puts $report [format "%s %s %s %s slew_ps %.1f" $top $corner $mode $name $slew]
}

# unclocked registers
set missed {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}
if {[llength $missed]} {
  error "[llength $missed] register clock pins have no clock, such as [lindex $missed 0]"
}
close $report
