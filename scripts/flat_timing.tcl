# Flat timing of the top with every bank's own netlist and parasitics

set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
set name [string tolower $corner]_$mode

# libraries
# The kit's time unit is ps, so its cells go first, and the register file's
# view (typical only, in ns) comes after them at every corner.
source flow/asap7.tcl
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}

# netlists
# A missing cell or module stops the link instead of becoming a black box.
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes quelea_agg

set banks [get_cells -filter "ref_name == agg_bank"]
if {[llength $banks] != 8} {
  error "found [llength $banks] bank instances, expected 8"
}
foreach bank $banks {
  if {![get_property $bank is_hierarchical]} {
    error "[get_full_name $bank] is linked to a timing view, not to the bank's netlist"
  }
}

# parasitics
read_spef $::env(TOP_SPEF)
foreach bank $banks {
  read_spef -path [get_full_name $bank] $::env(BANK_SPEF)
}

# unannotated drivers
# Outputs left open (spare adder outputs, unused register-file bits) have no
# net, so no wire either, and only drivers with a load are counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set report [open $out/$name.annotation w]
puts $report $annotation
set unannotated 0
set open_outputs 0
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {$line eq "" || [string match Found* $line]} continue
  set pin [sta::find_pin $line]
  set loads 0
  if {$pin ne "NULL" && [set net [$pin net]] ne "NULL"} {
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      incr loads [[$pins next] is_load]
    }
    $pins finish
  }
  if {$pin eq "NULL" || $loads} {
    incr unannotated
    puts $report "loaded $line"
  } else {
    incr open_outputs
  }
}
close $report

# constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# clock gates
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# in shift every gated register would go untimed. The gates' SE pins are held
# at 0 instead: the clock takes the same path through them, and only their
# enable checks are added.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]

# untimed endpoints
with_output_to_variable untimed {check_setup -verbose -unconstrained_endpoints}
set report [open $out/$name.unconstrained w]
puts $report $untimed
close $report
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $untimed -> unconstrained

# boundary pins
# The clock pin is left out, so these are data paths only.
set bank_inputs [get_pins -of_objects $banks -filter "direction == input && name != clk_core"]
set bank_outputs [get_pins -of_objects $banks -filter "direction == output"]

# registers inside the banks
set bank_registers {}
foreach cell [concat [all_registers -cells] [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]] {
  if {[string match *.u_bank/* [get_full_name $cell]]} {
    lappend bank_registers $cell
  }
}

# figures
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return none
  }
  format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set figures [open $out/$name.figures w]
puts $figures "unannotated $unannotated"
puts $figures "open_outputs $open_outputs"
puts $figures "unconstrained $unconstrained"
foreach {side check} {max setup min hold} {
  puts $figures "${check}_all [worst $side]"
  puts $figures "${check}_top_to_bank [worst $side -through $bank_inputs]"
  puts $figures "${check}_bank_to_top [worst $side -through $bank_outputs]"
  puts $figures "${check}_inside_bank [worst $side -from $bank_registers -to $bank_registers]"
  puts $figures "${check}_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]"
}
close $figures

# worst paths
set paths $out/$name.paths
report_checks -path_delay max -format full_clock_expanded -digits 1 > $paths
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $paths
foreach side {max min} {
  report_checks -path_delay $side -through $bank_inputs -format full_clock_expanded -digits 1 >> $paths
  report_checks -path_delay $side -through $bank_outputs -format full_clock_expanded -digits 1 >> $paths
}
report_checks -path_delay min -from [all_registers -clock_pins] -through $bank_inputs -format full_clock_expanded -digits 1 >> $paths
foreach side {max min} {
  report_checks -path_delay $side -from $bank_registers -to $bank_registers -format full_clock_expanded -digits 1 >> $paths
}
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $paths
