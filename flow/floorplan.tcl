# Floorplan: outline, register file row, port edge and taps

source flow/asap7.tcl
source flow/$::env(DESIGN).tcl
set results $::env(RESULTS)

# netlist
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_verilog $results/1_synth.v
link_design $top
read_sdc $flow_sdc
set_dont_use $dont_use

# areas from synthesis
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend srams $inst
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $srams] != 6} {
  error "expected six register files, found [llength $srams]"
}

# outline
# The core is sized by the starting utilization over the area left beside the
# register files. It keeps its aspect ratio where the register file row needs
# more width, and the utilization then falls.
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
set row_height 0.27
set site_width 0.054
set core_area [expr {$cell_area / $utilization + $sram_area}]
set core_width [expr {sqrt($aspect * $core_area)}]
set sram_slot [expr {ceil($sram_width / $site_width - 1e-6) * $site_width}]
set sram_row_width 0.0
foreach slot $sram_row {
  if {$slot eq "channel"} {
    set sram_row_width [expr {$sram_row_width + $sram_channel}]
  } else {
    set sram_row_width [expr {$sram_row_width + $sram_slot}]
  }
}
if {$core_width < $sram_row_width} {
  set core_width $sram_row_width
}
set core_height [expr {$core_width / $aspect}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]

# register file height
# The register files' y must lie on the row grid and put their M4 pins on M4
# tracks, so it is the multiple of 2.16 um nearest to the outline's. The core
# then ends in the row just above them, and no row runs over them.
set sram_grid 2.16
set sram_y [expr {round(($core_margin + $core_height - $sram_height) / $sram_grid) * $sram_grid}]
set core_height [expr {ceil(($sram_y + $sram_height - $core_margin) / $row_height - 1e-6) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $core_width $core_height \
  [expr {100 * $cell_area / ($core_width * $core_height - $sram_area)}]]

# register files
# They stand in one row along the north edge, way 0 in the west half and way
# 1 in the east half, as the row in the settings gives them. Width that the
# row leaves over widens its channels evenly.
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set channels [llength [lsearch -all $sram_row channel]]
set channel_width [expr {$sram_channel + ($core_width - $sram_row_width) / $channels}]
set channel_width [expr {floor($channel_width / $site_width + 1e-6) * $site_width}]
set x $core_left
foreach slot $sram_row {
  if {$slot eq "channel"} {
    set x [expr {$x + $channel_width}]
    continue
  }
  lassign $slot way kind orientation
  set found [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] *${way}_${kind}*]
  if {[llength $found] != 1} {
    error "no single register file for $way $kind: $found"
  }
  place_macro -macro_name [lindex $found 0] -location [list $x $sram_y] -orientation $orientation
  puts [format "floorplan: %s at %.3f %.3f %s" [lindex $found 0] $x $sram_y $orientation]
  set x [expr {$x + $sram_slot}]
}
if {$x > $core_right + 1e-6} {
  error "register file row ends at $x, beyond the core at $core_right"
}

# tie cells
# Each tied input gets a tie cell of its own next to it, so the register
# files' write masks are tied at their pins rather than through a buffer tree.
repair_tie_fanout -separation $tie_separation

# ports on the south edge
proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
set update_x [expr {$core_margin + $update_end * $core_width}]
set spill_x [expr {$core_margin + $spill_start * $core_width}]
set_io_pin_constraint -pin_names [ports_matching $block $update_ports] \
  -region bottom:[format %.3f $core_margin]-[format %.3f $update_x]
set_io_pin_constraint -pin_names [ports_matching $block $middle_ports] \
  -region bottom:[format %.3f $update_x]-[format %.3f $spill_x]
set_io_pin_constraint -pin_names [ports_matching $block $spill_ports] \
  -region bottom:[format %.3f $spill_x]-[format %.3f $core_right]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
