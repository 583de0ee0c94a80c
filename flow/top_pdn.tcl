# Power grid: rails and straps around the banks, M7 straps over all of it

source flow/asap7.tcl
source flow/quelea_agg.tcl
set results $::env(RESULTS)

read_db $results/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# The M7 straps are the top's supply pins and run over the banks too. The
# lower layers stop at the banks.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set bank_middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_cell} {
    set box [$inst getBBox]
    lappend bank_middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
foreach middle $bank_middles {
  set phase [expr {fmod($middle - [lindex $bank_middles 0], $m7_pitch)}]
  if {abs($phase) > 0.001 && abs($phase - $m7_pitch) > 0.001} {
    error "bank middle at $middle um is off the M7 pattern by $phase um"
  }
}
set start [expr {fmod([lindex $bank_middles 0] + $m7_group_offset - $core_x, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $start \
  -nets $m7_group_nets -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# banks
# Where a top M7 strap crosses a bank's M6 strap of the same supply, the two
# are joined.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $bank_cell
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch $v6_cut_pitch

# M6 bands
# The core grid would run its M6 straps through the banks' M6 bands, which
# the abstract leaves open for the top's buses. The banks are closed on M6
# while the grid is built.
set m6 [[ord::get_db_tech] findLayer M6]
set closures {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_cell} {
    set box [$inst getBBox]
    lappend closures [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

pdngen

foreach closure $closures {
  odb::dbObstruction_destroy $closure
}

write_db $results/3_pdn.odb
write_def $results/3_pdn.def
