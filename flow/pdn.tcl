# Power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6, and the M6 band

source flow/asap7.tcl
source flow/$::env(DESIGN).tcl
set results $::env(RESULTS)

read_db $results/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# The M6 straps are the block's supply pins. They also cross the band that
# is closed to the bank's own M6 signal wires.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_height [expr {double([[$block getCoreArea] dy]) / $dbu}]
set upper_offset [expr {$m6_pitch / 4 + $m6_pitch / 2 + 2 * $m6_pitch}]
set upper_straps [expr {int(($core_height - $upper_offset - $m6_width) / $m6_pitch) + 1}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $upper_offset \
  -number_of_straps $upper_straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The V5 arrays keep the deck's cut spacing as made; only V6 and above need a
# wider cut pitch, and the bank stops at M6.
add_pdn_connect -grid core -layers {M5 M6}

# register files
# Each gets M5 straps of its own, which join its M4 supply stripes to the M6
# straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# M6 band for the top's buses
# The band keeps out the bank's signal wires on M6 but not its supply straps.
# It is made after the grid, since the grid generator keeps its straps out of
# any blockage. Its height leaves free tracks for a third of all M6 tracks.
set die [$block getDieArea]
set m6 [[ord::get_db_tech] findLayer M6]
set m6_tracks [[$block findTrackGrid $m6] getGridY]
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m6} {
        set keepout [expr {[$m6 findV55Spacing [$wire getDY] 0] + [$m6 getWidth] / 2}]
        lappend straps [list [expr {[$wire yMin] - $keepout}] [expr {[$wire yMax] + $keepout}]]
      }
    }
  }
}
set wanted [expr {int(ceil([llength $m6_tracks] * $port_band_share))}]
set free 0
foreach track $m6_tracks {
  set blocked 0
  foreach strap $straps {
    if {$track > [lindex $strap 0] && $track < [lindex $strap 1]} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    incr free
  }
  if {$free >= $wanted} {
    break
  }
}
set band_top [expr {$track + [$m6 getPitch] / 2}]
set band [odb::dbObstruction_create $block $m6 [$die xMin] [$die yMin] [$die xMax] $band_top]
$band setExceptPGNetsObstruction
puts [format "pdn: M6 band %.2f um high, %d of %d M6 tracks free in it" \
  [expr {double($band_top) / $dbu}] $free [llength $m6_tracks]]

write_db $results/3_pdn.odb
write_def $results/3_pdn.def
