# ECO 3's count paths at SS, in OpenSTA, on a netlist and its extraction
# (sign-off's parasitics/SS.spef), with the bank's functional SDC.
# Environment: NETLIST, SPEF, LIBS (the slow corner's Liberty files).

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design agg_bank
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/agg_bank_func.sdc
set_propagated_clock [all_clocks]

proc worst {name args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {![llength $paths]} {
    error "count_paths: no path for $name"
  }
  puts [format "count_paths: %-60s %+7.1f ps" $name [expr {[get_property [lindex $paths 0] slack]}]]
}

set write_data [get_pins -hierarchical {u_way0_count_max.u_macro/wdata_in[31] u_way1_count_max.u_macro/wdata_in[31]}]
set all_write_data [get_pins -hierarchical {u_way0_count_max.u_macro/wdata_in[*] u_way1_count_max.u_macro/wdata_in[*]}]
set history [get_pins -hierarchical {u_accumulate.history_count*/D}]
set flag [get_pins -hierarchical {u_accumulate.sum_overflow*/D}]
worst "count write data, bit 31" -to $write_data
worst "carry to the count write data" -through [get_nets eco3_carry] -to $all_write_data
worst "count loop into the history register" -to $history
worst "count's carry into the overflow flag" -through [get_nets eco3_carry] -to $flag
worst "any path into the overflow flag" -to $flag
