# Top floorplan: two facing rows of banks around the spine, pins and taps

source flow/asap7.tcl
source flow/quelea_agg.tcl
set results $::env(RESULTS)

# netlist
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $results/$bank_cell.lef
foreach lib $slow_libs { read_liberty $lib }
read_liberty $results/${bank_cell}_ss.lib
read_verilog $results/1_synth.v
link_design $top
read_sdc $flow_sdc
set_dont_use $dont_use

# banks
# Bank b is the hash's bank b. Banks 0 to 3 form the north row and banks 4
# to 7 the south row, each numbered west to east like its spill chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_cell} {
    continue
  }
  if {![regexp {\[(\d+)} [$inst getName] -> number]} {
    error "bank [$inst getName] has no number"
  }
  dict set banks $number $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# outline
# Columns step on the bank grid and rows on the row grid, so every channel is
# the planned width or up to one grid step wider.
set row_height 0.27
set column_step [expr {ceil(($bank_width + $bank_channel) / $bank_x_grid - 1e-6) * $bank_x_grid}]
set west_x [expr {ceil($bank_channel / $bank_x_grid - 1e-6) * $bank_x_grid}]
set south_y [expr {ceil($bank_channel / $row_height - 1e-6) * $row_height}]
set north_y [expr {ceil(($south_y + $bank_height + $spine_height) / $row_height - 1e-6) * $row_height}]
set die_width [expr {ceil(($west_x + 3 * $column_step + $bank_width + $bank_channel) / $bank_x_grid - 1e-6) * $bank_x_grid}]
set die_height [expr {ceil(($north_y + $bank_height + $bank_channel) / $row_height - 1e-6) * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set spine_bottom [expr {$south_y + $bank_height}]
puts [format "floorplan: die %.3f x %.3f um, bank %.3f x %.3f um, spine %.3f um from %.3f to %.3f" \
  $die_width $die_height $bank_width $bank_height [expr {$north_y - $spine_bottom}] $spine_bottom $north_y]

# bank rows
# The north row is placed as drawn and the south row mirrored about the x
# axis, so both port edges face the spine.
dict for {number inst} $banks {
  set x [expr {$west_x + ($number % 4) * $column_step}]
  if {$number < 4} {
    set y $north_y
    set orientation R0
  } else {
    set y $south_y
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "floorplan: bank %d at %.3f %.3f %s" $number $x $y $orientation]
}

# streams and clocks on the spine's ends
set spine_range [format %.3f-%.3f [expr {$spine_bottom + $bank_halo}] [expr {$north_y - $bank_halo}]]
set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:$spine_range
set_io_pin_constraint -pin_names [get_ports $east_ports] -region right:$spine_range

# scan ports
# A bank's chains enter and leave on the die edge behind its row, over the
# channel on its west side, and reach its port edge down that channel. The
# top's own chains start at the west end of the spine, but for the last one,
# which holds the clk_noc registers of the east end.
set bank_scan_ports {}
dict for {number inst} $banks {
  set ports {}
  foreach pin {scan_in[0] scan_in[1] scan_out[0] scan_out[1]} {
    foreach bterm [[[$inst findITerm $pin] getNet] getBTerms] {
      lappend ports [$bterm getName]
    }
  }
  set x [expr {$west_x + ($number % 4) * $column_step}]
  set edge [expr {$number < 4 ? "top" : "bottom"}]
  set_io_pin_constraint -pin_names [get_ports $ports] \
    -region $edge:[format %.3f-%.3f [expr {$x - $bank_channel + $bank_halo}] [expr {$x - $bank_halo}]]
  lappend bank_scan_ports {*}$ports
}
set top_chains {}
foreach port [get_ports scan_in*] {
  set name [get_full_name $port]
  if {$name ni $bank_scan_ports} {
    regexp {\[(\d+)\]} $name -> chain
    lappend top_chains $chain
  }
}
set top_chains [lsort -integer $top_chains]
set noc_chain [lindex $top_chains end]
foreach chain [lrange $top_chains 0 end-1] {
  set_io_pin_constraint -pin_names [get_ports [list scan_in\[$chain\] scan_out\[$chain\]]] -region left:$spine_range
}
set_io_pin_constraint -pin_names [get_ports [list scan_in\[$noc_chain\] scan_out\[$noc_chain\]]] -region right:$spine_range
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $bank_halo -halo_width_y $bank_halo

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
