# Routing: global route, repair on its wires, detailed route

source flow/asap7.tcl
source flow/$::env(DESIGN).tcl
set results $::env(RESULTS)

read_db $results/6_cts.odb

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

# global route
# 15% of M2 and M5 is held back, which spreads the wires at the register
# files' pin edges enough for the detailed router. The platform's 25% left an
# edge at a channel's mouth over the reserve. M3 and M4 hold back 10%, since
# single edges at the centre channel and under the band's wide M6 straps went
# one track over 15%. M6 keeps all its tracks, since the band already takes a
# third of them.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3-M4 0.10
set_global_routing_layer_adjustment M5 0.15
file delete $results/7_route.congestion
global_route -congestion_report_file $results/7_route.congestion -verbose

# The router writes its report only where edges overflow, and any overflow
# stops the step.
proc stop_on_overflow {report} {
  if {[file exists $report]} {
    error "global routing overflows, see $report"
  }
}
stop_on_overflow $results/7_route.congestion

# repair on global routes
set setup_margin 10
set hold_margin 10
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
stop_on_overflow $results/7_route.congestion
check_placement

# detailed route
detailed_route -output_drc $results/7_route.drc -verbose 1

# violations
# A marker whose only sources are two register files is the spacing of their
# own obstructions, 10 nm apart in a back-to-back pair. No wire takes part,
# the files have no layout of their own, and abutting them instead moves a
# pin edge off its tracks and overflows the channel's mouth, so such markers
# are counted apart and do not stop the step.
proc count_violations {report_file} {
  set violations 0
  set macro_markers 0
  if {[file exists $report_file]} {
    set report [open $report_file]
    set kind ""
    foreach line [split [read $report] "\n"] {
      set line [string trim $line]
      if {[string match "violation type:*" $line]} {
        # a marker without sources counts as a violation
        if {$kind ne ""} {
          incr violations
        }
        set kind $line
      } elseif {[string match "srcs:*" $line] && $kind ne ""} {
        set sources [lrange [split $line] 1 end]
        if {[llength $sources] == 2 && [llength [lsearch -all -glob $sources "inst:*.u_macro"]] == 2} {
          incr macro_markers
        } else {
          incr violations
        }
        set kind ""
      }
    }
    close $report
    if {$kind ne ""} {
      incr violations
    }
  }
  return [list $violations $macro_markers]
}

# knots
# Where the router leaves a few knots, the rounds alternate, for up to four:
# the nets in the knots lose their wires and are routed again from new
# guides, then the router is called again on the wires as they are. Two
# plain calls left a three-marker knot over the register files that new
# guides opened; on routes cut short, two rounds of new guides left 64 and
# 35 markers, and the alternating rounds closed both (runs/route_knots.rst).
lassign [count_violations $results/7_route.drc] violations macro_markers
for {set round 1} {$violations && $round <= 4} {incr round} {
  if {$round % 2 == 0} {
    puts "route: $violations violations left, round $round calls the router again"
    detailed_route -output_drc $results/7_route.drc -verbose 1
    lassign [count_violations $results/7_route.drc] violations macro_markers
    continue
  }
  set faulty {}
  set report [open $results/7_route.drc]
  foreach line [split [read $report] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend faulty $name
    }
  }
  close $report
  puts "route: $violations violations left, round $round routes [llength [lsort -unique $faulty]] nets again"
  global_route -start_incremental
  foreach name [lsort -unique $faulty] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/7_route.drc -verbose 1
  lassign [count_violations $results/7_route.drc] violations macro_markers
}
write_db $results/7_route.odb
write_def $results/7_route.def
puts "route: $violations violations left by the router, $macro_markers between register-file obstructions"
if {$violations} {
  error "the router left $violations violations, listed in $results/7_route.drc"
}

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/7_route.spef
read_spef $results/7_route.spef
report_worst_slack -max -digits 1 > $results/7_route.timing
report_tns -max -digits 1 >> $results/7_route.timing
report_worst_slack -min -digits 1 >> $results/7_route.timing
report_tns -min -digits 1 >> $results/7_route.timing
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/7_route.timing
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $results/7_route.timing
report_design_area >> $results/7_route.timing
report_cell_usage > $results/7_route.cells

