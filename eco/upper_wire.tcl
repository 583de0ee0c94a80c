# Keeping the upper masks of a metal-only ECO: a net whose pins change keeps
# its wire above the ECO's top layer, and only its parts below are routed
# again.
#
# A net's wire is read as the elements of its routing in a DEF written by the
# same session (one element a segment, a via or a patch, as the DEF gives
# them). The elements above the top layer (the trunk: vias up from it and
# wires above it) are kept as they are. The elements below fall into parts,
# the pieces that the trunk joins. A part whose pins do not change is kept as
# it is. A part that loses or gains a pin becomes a net of its own while the
# router runs, with its pins and a pin on the top layer where the trunk comes
# down, and is routed again below the top layer. After routing, the parts'
# wires and the kept elements become the net's wire again, joined at points.
#
# upper_wire_top is the top layer of the change, the ECO's highest routing
# layer.

set upper_wire_top M4

# routing elements of a net in DEF text, each {layer points via rect}
proc def_net_routing {text name} {
  set nets [string first "\nNETS " $text]
  if {$nets < 0} {
    error "eco3: the DEF has no NETS section"
  }
  set start [string first "\n    - $name " $text $nets]
  if {$start < 0} {
    error "eco3: no net $name in the DEF"
  }
  set end [string first ";\n" $text $start]
  set statement [string range $text $start $end]
  set at [string first "+ ROUTED" $statement]
  if {$at < 0} {
    return {}
  }
  set routing [string range $statement [expr {$at + 8}] end-1]
  regsub {\+ (USE|SOURCE|WEIGHT|PROPERTY).*$} $routing {} routing
  set elements {}
  foreach part [split [regsub -all {\mNEW\M} $routing "\x01"] "\x01"] {
    set part [string trim $part]
    if {$part eq ""} {
      continue
    }
    set tokens [regexp -all -inline {\(|\)|[^\s()]+} $part]
    set layer [lindex $tokens 0]
    set points {}
    set via ""
    set rect ""
    set previous {}
    set i 1
    while {$i < [llength $tokens]} {
      set token [lindex $tokens $i]
      if {$token eq "("} {
        set close [lsearch -start $i $tokens ")"]
        set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
        if {$rect eq "next"} {
          set rect $values
        } else {
          if {[llength $values] != 2} {
            error "eco3: element '$part' of $name has a point with an extension"
          }
          lassign $values x y
          if {$x eq "*"} {
            set x [lindex $previous 0]
          }
          if {$y eq "*"} {
            set y [lindex $previous 1]
          }
          set previous [list $x $y]
          lappend points $previous
        }
        set i [expr {$close + 1}]
      } elseif {$token eq "RECT"} {
        set rect next
        incr i
      } elseif {[string is integer $token] || $token in {TAPER TAPERRULE VIRTUAL MASK STYLE SHAPE}} {
        error "eco3: element '$part' of $name has $token, which this script does not carry over"
      } else {
        if {$via ne ""} {
          error "eco3: element '$part' of $name has two vias"
        }
        set via $token
        incr i
      }
    }
    lappend elements [list $layer $points $via $rect]
  }
  return $elements
}

proc via_master {name} {
  set via [[ord::get_db_tech] findVia $name]
  if {$via eq "NULL"} {
    set via [[ord::get_db_block] findVia $name]
  }
  if {$via eq "NULL"} {
    error "eco3: no via $name"
  }
  return $via
}

proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# above the top layer: a wire on a higher layer, or a via up from the top layer or above
proc element_is_upper {element} {
  lassign $element layer points via rect
  set top [layer_level $::upper_wire_top]
  if {[layer_level $layer] > $top} {
    return 1
  }
  if {$via ne "" && [[[via_master $via] getBottomLayer] getRoutingLevel] >= $top} {
    return 1
  }
  return 0
}

# a via from the top layer up: where the trunk comes down
proc element_is_trunk_via {element} {
  lassign $element layer points via rect
  return [expr {$via ne "" && [[[via_master $via] getBottomLayer] getName] eq $::upper_wire_top}]
}

proc element_point {element} {
  lassign $element layer points via rect
  return [lindex $points end]
}

# elements written into a wire, one path each
proc encode_elements {wire elements} {
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach element $elements {
    lassign $element layer points via rect
    $encoder newPath [$tech findLayer $layer] ROUTED
    foreach point $points {
      $encoder addPoint {*}$point
    }
    if {$rect ne ""} {
      $encoder addRect {*}$rect
    }
    if {$via ne ""} {
      set tech_via [$tech findVia $via]
      if {$tech_via ne "NULL"} {
        $encoder addTechVia $tech_via
      } else {
        $encoder addVia [via_master $via]
      }
    }
  }
  $encoder end
}

# elements as fixed special wiring of a net, with each wire's default
# extension of half its width
proc special_elements {net elements} {
  set tech [ord::get_db_tech]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach element $elements {
    lassign $element layer points via rect
    set metal [$tech findLayer $layer]
    if {[llength $points] >= 2} {
      set half [expr {[$metal getWidth] / 2}]
      lassign [lindex $points 0] x1 y1
      lassign [lindex $points end] x2 y2
      odb::dbSBox_create $swire $metal [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
        [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}] NONE
    }
    lassign [lindex $points end] x y
    if {$rect ne ""} {
      lassign $rect a b c d
      odb::dbSBox_create $swire $metal [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}] NONE
    }
    if {$via ne ""} {
      odb::dbSBox_create $swire [via_master $via] $x $y NONE
    }
  }
}

# geometry of elements: nodes {layer x y} and segments {layer x1 y1 x2 y2}
proc element_nodes {element} {
  lassign $element layer points via rect
  set nodes {}
  foreach point $points {
    lappend nodes [list $layer {*}$point]
  }
  if {$via ne ""} {
    set master [via_master $via]
    lassign [lindex $points end] x y
    lappend nodes [list [[$master getBottomLayer] getName] $x $y] [list [[$master getTopLayer] getName] $x $y]
  }
  return $nodes
}

proc element_segments {element} {
  lassign $element layer points via rect
  set segments {}
  for {set i 1} {$i < [llength $points]} {incr i} {
    lappend segments [list $layer {*}[lindex $points [expr {$i - 1}]] {*}[lindex $points $i]]
  }
  return $segments
}

proc node_on_segment {node segment} {
  lassign $node layer x y
  lassign $segment segment_layer x1 y1 x2 y2
  return [expr {$layer eq $segment_layer && $x >= min($x1, $x2) && $x <= max($x1, $x2)
                && $y >= min($y1, $y2) && $y <= max($y1, $y2)}]
}

proc element_touches_node {element node} {
  if {$node in [element_nodes $element]} {
    return 1
  }
  foreach segment [element_segments $element] {
    if {[node_on_segment $node $segment]} {
      return 1
    }
  }
  return 0
}

proc elements_touch {a b} {
  foreach node [element_nodes $a] {
    if {[element_touches_node $b $node]} {
      return 1
    }
  }
  foreach node [element_nodes $b] {
    if {[element_touches_node $a $node]} {
      return 1
    }
  }
  return 0
}

# connected parts of a list of elements, as lists of elements
proc element_parts {elements} {
  set count [llength $elements]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[elements_touch [lindex $elements $i] [lindex $elements $j]]} {
        set a $i
        while {$parent($a) != $a} { set a $parent($a) }
        set b $j
        while {$parent($b) != $b} { set b $parent($b) }
        if {$a != $b} {
          set parent($a) $b
        }
      }
    }
  }
  set groups [dict create]
  for {set i 0} {$i < $count} {incr i} {
    set root $i
    while {$parent($root) != $root} { set root $parent($root) }
    dict lappend groups $root [lindex $elements $i]
  }
  return [dict values $groups]
}

proc element_distance {element x y} {
  set best 1e18
  foreach node [element_nodes $element] {
    lassign $node layer node_x node_y
    set best [expr {min($best, abs($node_x - $x) + abs($node_y - $y))}]
  }
  return $best
}

# the part nearest to a point, and its distance
proc nearest_part {parts x y} {
  set best 1e18
  set home -1
  for {set c 0} {$c < [llength $parts]} {incr c} {
    foreach element [lindex $parts $c] {
      set distance [element_distance $element $x $y]
      if {$distance < $best} {
        set best $distance
        set home $c
      }
    }
  }
  return [list $home $best]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A pin moves between nets also on a spare, which is dont_touch.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

# Splits a net whose wire reaches above the top layer. The net keeps its
# trunk and unchanged parts as fixed special wiring while the changed parts
# are routed as nets of their own. Returns the record that join_upper takes.
proc split_upper {net elements before_pins} {
  set block [ord::get_db_block]
  set top [[ord::get_db_tech] findLayer $::upper_wire_top]
  set half [expr {[$top getWidth] / 2}]
  set name [$net getName]
  set upper {}
  set lower {}
  foreach element $elements {
    if {[element_is_upper $element]} {
      lappend upper $element
    } else {
      lappend lower $element
    }
  }
  set parts [element_parts $lower]
  set count [llength $parts]
  for {set c 0} {$c < $count} {incr c} {
    set pins($c) {}
    set points($c) {}
    set changed($c) 0
  }

  # A lost pin changes the part it was on; a new pin takes the lost pin's
  # place, else joins the nearest part.
  set pin_names {}
  foreach iterm [$net getITerms] {
    lappend pin_names [pin_name $iterm]
  }
  set lost_part -1
  foreach pin $before_pins {
    if {$pin in $pin_names} {
      continue
    }
    regexp {^(.*)/([^/]+)$} $pin -> inst_name terminal
    lassign [[[$block findInst $inst_name] findITerm $terminal] getAvgXY] ok x y
    lassign [nearest_part $parts $x $y] lost_part distance
    set changed($lost_part) 1
    puts [format "eco3: %s lost %s, on part %d (%.3f um)" $name $pin $lost_part [expr {$distance / 1000.0}]]
  }
  foreach iterm [$net getITerms] {
    set pin [pin_name $iterm]
    if {$pin ni $before_pins && $lost_part >= 0} {
      set home $lost_part
      puts "eco3: $name gains $pin in the lost pin's place, on part $home"
    } else {
      lassign [$iterm getAvgXY] ok x y
      lassign [nearest_part $parts $x $y] home distance
      if {$pin ni $before_pins} {
        puts [format "eco3: %s gains %s, on part %d (%.3f um)" $name $pin $home [expr {$distance / 1000.0}]]
      }
    }
    if {$pin ni $before_pins} {
      set changed($home) 1
    }
    lappend pins($home) $iterm
  }

  # where the trunk comes down onto each part
  foreach element $upper {
    if {![element_is_trunk_via $element]} {
      continue
    }
    set node [list $::upper_wire_top {*}[element_point $element]]
    for {set c 0} {$c < $count} {incr c} {
      set found 0
      foreach part_element [lindex $parts $c] {
        if {[element_touches_node $part_element $node]} {
          set found 1
          break
        }
      }
      if {$found} {
        lappend points($c) [element_point $element]
        break
      }
    }
  }

  set dont_touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set kept $upper
  set held {}
  set routed_points {}
  set routed_parts {}
  for {set c 0} {$c < $count} {incr c} {
    set members [lindex $parts $c]
    if {!$changed($c)} {
      foreach element $members {
        lappend kept $element
        lappend held $element
      }
      continue
    }
    if {![llength $pins($c)] && [llength $points($c)] <= 1} {
      # A dead end of the trunk: the metal on the top layer at its via
      # stays, and what led to the lost pins goes.
      foreach point $points($c) {
        foreach element $members {
          lassign $element layer element_points via rect
          if {$layer eq $::upper_wire_top && $via eq "" && [element_touches_node $element [list $layer {*}$point]]} {
            lappend kept $element
            lappend held $element
          }
        }
      }
      puts "eco3: $name part $c is left without pins, a dead end of the trunk"
      continue
    }
    # At each point where the trunk comes down, the patches on it and the
    # one wire on the top layer that ends there stay as they are, so that
    # the metal round the trunk's via keeps its shape; the part's pin is
    # then at that wire's other end.
    set fixed {}
    set terminals {}
    foreach point $points($c) {
      set node [list $::upper_wire_top {*}$point]
      set wires {}
      foreach element $members {
        lassign $element layer element_points via rect
        if {$layer ne $::upper_wire_top || $via ne "" || ![element_touches_node $element $node]} {
          continue
        }
        if {$rect ne ""} {
          lappend fixed $element
        } else {
          lappend wires $element
        }
      }
      set terminal $point
      if {[llength $wires] == 1} {
        lassign [lindex $wires 0] layer element_points
        set far ""
        if {[lindex $element_points 0] eq $point} {
          set far [lindex $element_points end]
        } elseif {[lindex $element_points end] eq $point} {
          set far [lindex $element_points 0]
        }
        if {$far ne "" && $far ni $points($c)} {
          lappend fixed [lindex $wires 0]
          set terminal $far
        }
      }
      lappend terminals $terminal
    }
    set part [odb::dbNet_create $block "${name}__part$c"]
    foreach iterm $pins($c) {
      move_pin $iterm $part
    }
    set k 0
    foreach terminal $terminals {
      lassign $terminal x y
      set bterm [odb::dbBTerm_create $part "${name}__part${c}_$k"]
      $bterm setIoType INOUT
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $top [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
      $bpin setPlacementStatus FIRM
      incr k
    }
    set rest {}
    foreach element $members {
      if {$element ni $fixed} {
        lappend rest $element
      }
    }
    encode_elements [odb::dbWire_create $part] $rest
    foreach element $upper {
      if {[element_is_trunk_via $element] && [element_point $element] in $points($c)} {
        lappend fixed $element
      }
    }
    special_elements $part $fixed
    foreach element $fixed {
      if {$element ni $kept} {
        lappend kept $element
      }
    }
    foreach point [concat $terminals $points($c)] {
      lappend routed_points $point
    }
    lappend routed_parts $part
    puts "eco3: $name part $c is routed again: [llength $members] elements, [llength $pins($c)] pins, [llength $terminals] pins of the trunk"
  }
  # the trunk's vias onto the parts that stay
  foreach element $upper {
    if {[element_is_trunk_via $element] && [element_point $element] ni $routed_points} {
      lappend held $element
    }
  }
  if {[llength $held]} {
    special_elements $net $held
  }
  $net setSpecial
  puts "eco3: $name: [llength $lower] elements below $::upper_wire_top in $count parts, [llength $routed_parts] routed again, [llength $upper] above kept"
  return [list $net $dont_touch $kept $routed_parts [lsort -unique $routed_points]]
}

# Does a routing report list a net only on layers above the top layer? Those
# markers belong to the trunk's vias, whose wires are not there while the
# parts are routed.
proc only_upper_markers {report name} {
  set file [open $report]
  set text [read $file]
  close $file
  set found 0
  foreach marker [split [string map {"violation type:" "\x01"} $text] "\x01"] {
    regsub -all {\s+} "$marker " " " flat
    if {[string first "net:$name " $flat] < 0} {
      continue
    }
    if {![regexp {on Layer (M|V)(\d+)} $marker -> kind level]} {
      return 0
    }
    set top [layer_level $::upper_wire_top]
    if {($kind eq "M" && $level <= $top) || ($kind eq "V" && $level < $top)} {
      return 0
    }
    set found 1
  }
  return $found
}

# After routing: the parts' wires, read from a DEF of the session, and the
# kept elements become the net's wire again. A part's wire that passes
# through a joining point is split there, so that every join is at a point,
# and a routed element equal to a kept one is left out.
proc join_upper {record text} {
  lassign $record net dont_touch kept parts points
  set name [$net getName]
  $net destroySWires
  $net clearSpecial
  set routed {}
  foreach part $parts {
    set pending [def_net_routing $text [$part getName]]
    while {[llength $pending]} {
      set element [lindex $pending 0]
      set pending [lrange $pending 1 end]
      lassign $element layer element_points via rect
      set split 0
      if {[llength $element_points] == 2 && $via eq "" && $rect eq ""} {
        lassign $element_points a b
        foreach point $points {
          if {$point ne $a && $point ne $b && [node_on_segment [list $layer {*}$point] [list $layer {*}$a {*}$b]]} {
            lappend pending [list $layer [list $a $point] "" ""] [list $layer [list $point $b] "" ""]
            set split 1
            puts "eco3: $name joins a part at ($point) inside a routed wire, which is split there"
            break
          }
        }
      }
      if {!$split} {
        lappend routed $element
      }
    }
  }
  set keys {}
  foreach element $kept {
    lassign $element layer element_points via rect
    lappend keys [list $layer [lsort $element_points] $via $rect]
  }
  set joined $kept
  foreach element $routed {
    lassign $element layer element_points via rect
    if {[list $layer [lsort $element_points] $via $rect] in $keys} {
      continue
    }
    lappend joined $element
  }
  encode_elements [odb::dbWire_create $net] $joined
  foreach part $parts {
    foreach iterm [$part getITerms] {
      move_pin $iterm $net
    }
    foreach bterm [$part getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
    $part destroySWires
    odb::dbNet_destroy $part
  }
  $net setDoNotTouch $dont_touch
}
