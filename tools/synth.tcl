# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT_DIR SDC [-blackbox MODULE] SOURCES..

set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set sources [lrange $argv 3 end]
set boxes {}
if {[lindex $sources 0] eq "-blackbox"} {
  set boxes [lindex $sources 1]
  set sources [lrange $sources 2 end]
}
file mkdir $out

set_thread_count $::env(THREADS)

# libraries
# The slow corner with RVT first, which sets the units, then LVT. SLVT stays
# out while LVT meets the clock.
source flow/asap7.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef

# cells kept out
# As the platform, and DFFHQx4, which has no scan twin. Scan flops and clock
# gates come only from the RTL's own instances and from the scan step.
set_dont_use $dont_use

# registers and polarity
# Every register of the RTL stays, so that the sign-off's register-level
# check can pair them, and none holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
if {[llength $boxes]} {
  read_rtl -top $top -blackbox $boxes {*}$sources
} else {
  read_rtl -top $top {*}$sources
}
link_design $top

# clock gates
# The kit's ICG sits in the clock gate wrapper as u_icg. Each stays as the RTL
# places it, also one whose enable is always on.
set_dont_touch [get_cells -hierarchical *u_icg]

# constraints
read_sdc -read_dir /opt/signoff $sdc

# build
synthesize -stages $out/1_synth.stages
write_netlist $out/1_synth.v

# reports
report_results > $out/1_synth.results
report_cell_usage -flat > $out/1_synth.cells
report_checks -path_count 20 > $out/1_synth.paths

# cell counts
# Standard cells are counted apart from register files and hardened blocks,
# and buffers and tie cells apart from the rest, since layout adds and removes
# them.
set counts [dict create cells 0 buffers_and_ties 0 flops 0 clock_gates 0 lvt 0 rvt 0 slvt 0 macros 0 blocks 0]
set usage [open $out/1_synth.cells]
foreach line [split [read $usage] "\n"] {
  if {[scan $line "%d %f %s" number area cell] != 3 || $cell eq "cells"} {
    continue
  }
  switch -glob -- $cell {
    fakeregfile* {
      dict incr counts macros $number
      continue
    }
    *_ASAP7_75t_* {
      dict incr counts cells $number
    }
    default {
      dict incr counts blocks $number
      continue
    }
  }
  switch -glob -- $cell {
    BUF* - TIE* { dict incr counts buffers_and_ties $number }
    DFF* - SDF* { dict incr counts flops $number }
    ICG* { dict incr counts clock_gates $number }
  }
  switch -glob -- $cell {
    *_ASAP7_75t_L { dict incr counts lvt $number }
    *_ASAP7_75t_R { dict incr counts rvt $number }
    *_ASAP7_75t_SL { dict incr counts slvt $number }
  }
}
close $usage
set summary [open $out/1_synth.counts w]
dict for {name number} $counts {
  puts $summary "$name $number"
}
puts $summary "cells_without_buffers_and_ties [expr {[dict get $counts cells] - [dict get $counts buffers_and_ties]}]"
close $summary
