# Violations and knot rounds after the router's first call, for the route
# steps of both levels.

# count_violations reads the router's report and returns the markers that
# count and those set apart. With pair_glob given, a marker whose only two
# sources both match it is set apart; a marker without sources counts.
proc count_violations {report_file {pair_glob ""}} {
  set violations 0
  set set_apart 0
  if {[file exists $report_file]} {
    set report [open $report_file]
    set kind ""
    foreach line [split [read $report] "\n"] {
      set line [string trim $line]
      if {[string match "violation type:*" $line]} {
        if {$kind ne ""} {
          incr violations
        }
        set kind $line
      } elseif {[string match "srcs:*" $line] && $kind ne ""} {
        set sources [lrange [split $line] 1 end]
        if {$pair_glob ne "" && [llength $sources] == 2 \
              && [llength [lsearch -all -glob $sources $pair_glob]] == 2} {
          incr set_apart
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
  return [list $violations $set_apart]
}

# knots
# Where the router leaves a few knots, the rounds alternate, for up to four:
# the nets in the knots lose their wires and are routed again from new
# guides, then the router is called again on the wires as they are. Two
# plain calls left a three-marker knot over the bank's register files that
# new guides opened; on routes cut short, two rounds of new guides left 64
# and 35 markers, and the alternating rounds closed both (runs/route_knots.rst).
# Returns what count_violations returns after the last call.
proc route_knots {report_file {pair_glob ""}} {
  lassign [count_violations $report_file $pair_glob] violations set_apart
  for {set round 1} {$violations && $round <= 4} {incr round} {
    if {$round % 2 == 0} {
      puts "route: $violations violations left, round $round calls the router again"
      detailed_route -output_drc $report_file -verbose 1
      lassign [count_violations $report_file $pair_glob] violations set_apart
      continue
    }
    set faulty {}
    set report [open $report_file]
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
    detailed_route -output_drc $report_file -verbose 1
    lassign [count_violations $report_file $pair_glob] violations set_apart
  }
  return [list $violations $set_apart]
}
