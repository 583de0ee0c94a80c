# Bank abstract and timing view of one corner, from the final database

source flow/asap7.tcl
source flow/$::env(DESIGN).tcl
set results $::env(RESULTS)
set views $::env(VIEWS)
set corner $::env(CORNER)

# The register file has a typical view only, which serves every corner.
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $results/final.odb
read_sdc constraints/agg_bank_views.sdc
set_propagated_clock [all_clocks]
read_spef $results/final.spef

# timing view
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

# abstract
# The slow corner's session writes it. Every layer that the bank uses is
# blocked over the whole die, and M6 is then opened again over the band
# along the port edge, where only the supply straps, which are pins, stand.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef

  # M6 band
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set m6 [[ord::get_db_tech] findLayer M6]
  set band_top ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [$box yMin] == [$die yMin]} {
      set band_top [$box yMax]
    }
  }
  if {$band_top eq ""} {
    error "the database has no M6 band along the port edge"
  }
  set file [open $views/$top.lef]
  set text [read $file]
  close $file
  set above [format "RECT %.3f %.3f %.3f %.3f ;" \
    [expr {double([$die xMin]) / $dbu}] [expr {double($band_top) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set obs [string first "\n  OBS\n" $text]
  set head [string range $text 0 $obs-1]
  set tail [string range $text $obs end]
  if {$obs < 0 || ![regsub {(LAYER M6 ;\s*)RECT[^;]*;} $tail "\\1$above" tail]} {
    error "the abstract has no M6 obstruction"
  }
  set file [open $views/$top.lef w]
  puts -nonewline $file $head$tail
  close $file
  puts [format "views: M6 open up to %.3f um" [expr {double($band_top) / $dbu}]]
}
