# Bank clock tree delays from the bank's timing view

# The bank's view gives the delay of its own tree behind its clock pin, as
# the earliest and the latest of its leaves, against the slew at the pin.
proc tree_delays {lib_file pin_name} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  set pin_text [string range $text $start $end]
  set delays {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
    if {$start < 0 || ![regexp $pattern $pin_text -> template values]} {
      error "no ${side}_clock_tree_path on $pin_name in $lib_file"
    }
    set pattern [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "no slew index in $template of $lib_file"
    }
    dict set delays $side [list [split $index ,] [split $values ,]]
  }
  return $delays
}

proc interpolate {table slew} {
  lassign $table slews values
  set last [expr {[llength $slews] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $slews $i+1]} {incr i} {}
  set x0 [lindex $slews $i]
  set x1 [lindex $slews $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
