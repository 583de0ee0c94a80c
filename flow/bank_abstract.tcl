# Bank abstract and timing view for one corner, from the bank's latest database

source flow/asap7.tcl
source flow/quelea_agg.tcl
set bank_db $::env(BANK_DB)
set results $::env(RESULTS)
set corner $::env(CORNER)

# libraries of the corner
# The register file has a typical view only, which serves every corner.
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $bank_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# stage of the database
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set placed 1
    break
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The tree builder marks the clock nets, so the clock port's net tells
# whether the tree is built.
set clock_net [[$block findBTerm clk_core] getNet]
set tree_built [expr {[$clock_net getSigType] eq "CLOCK"}]
set clocks [expr {$tree_built ? "its clock tree" : "ideal clocks"}]
if {$routed} {
  set origin "routed database [file tail $bank_db], with $clocks"
} elseif {$placed} {
  set origin "estimate from the placed database [file tail $bank_db], with $clocks and estimated wires"
} else {
  set origin "estimate from the unplaced database [file tail $bank_db], with ideal clocks and no wires"
}
puts "abstract: $origin"

# constraints
read_sdc $bank_sdc
source $platform/setRC.tcl

# parasitics
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} elseif {$placed} {
  estimate_parasitics -placement
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# timing view
set lib_file $results/${bank_cell}_[string tolower $corner].lib
write_timing_model -library_name ${bank_cell}_[string tolower $corner] -cell_name $bank_cell $lib_file
set view [open $lib_file]
set text [read $view]
close $view
set view [open $lib_file w]
puts $view "/* $bank_cell, $corner: $origin */"
puts -nonewline $view $text
close $view

# abstract
# The slow corner's session also writes the LEF, which is the same at every
# corner. The abstract blocks every layer that the bank uses, M6 too, so the
# M6 band along the port edge is opened again for the top's buses. Only the
# bank's supply straps, which are pins, stay in it.
if {$corner eq [lindex $bank_corners 0]} {
  set m6 [[ord::get_db_tech] findLayer M6]
  set die [$block getDieArea]
  set band_top ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [$box yMin] == [$die yMin]} {
      set band_top [$box yMax]
    }
  }
  if {$band_top eq ""} {
    error "the bank database has no M6 band"
  }
  set lef_file $results/$bank_cell.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set abstract [open $lef_file]
  set text [read $abstract]
  close $abstract
  set obs_start [string first "\n  OBS\n" $text]
  set outside [format "RECT  %.3f %.3f %.3f %.3f ;" \
    [expr {double([$die xMin]) / $dbu}] [expr {double($band_top) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set obstructions [string range $text $obs_start end]
  if {$obs_start < 0 || ![regsub {(\n\s*LAYER M6 ;\s*\n\s*)RECT [^;]*;} $obstructions "\\1$outside" obstructions]} {
    error "the abstract has no M6 obstruction to open"
  }
  set abstract [open $lef_file w]
  puts -nonewline $abstract [string range $text 0 [expr {$obs_start - 1}]]$obstructions
  close $abstract
  puts [format "abstract: M6 open from the port edge up to %.2f um" [expr {double($band_top) / $dbu}]]
}
