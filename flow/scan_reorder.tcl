# Scan chains reordered by clock leaf once the clock tree is built

namespace eval scan_reorder {
  variable block [ord::get_db_block]
  variable units_per_micron [[ord::get_db_block] getDbUnitsPerMicron]
}

proc scan_reorder::repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]
}

proc scan_reorder::inverter {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

proc scan_reorder::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_reorder::loads {net} {
  set loads [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan_reorder::input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_reorder::output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# next link
# Scan pins reached through repeaters, with the inverters on the way
proc scan_reorder::next_links {net} {
  set links {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current inversions
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend links [list port $bterm $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend links [list block $iterm $inversions]
        }
      } elseif {$pin eq "SI"} {
        lappend links [list flop $inst $inversions]
      } elseif {[repeater $inst]} {
        set out [output_of $inst]
        if {$out ne "" && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$inversions + [inverter $inst]}]]
        }
      }
    }
  }
  return $links
}

# chain trace
# A chain is split into segments at the banks. Each segment holds the
# level's own flops between two fixed points and the fixed end.
proc scan_reorder::trace {port} {
  variable block
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    error "scan reorder: $port has no net"
  }
  set segments {}
  set flops {}
  set inversions 0
  set visited {}
  while {1} {
    set links [next_links $net]
    if {[llength $links] != 1} {
      error "scan reorder: $port reaches [llength $links] scan pins after [expr {[llength $flops] ? [[lindex $flops end] getName] : $port}]"
    }
    lassign [lindex $links 0] kind object turns
    incr inversions $turns
    if {$kind eq "flop"} {
      if {[dict exists $visited [$object getId]]} {
        error "scan reorder: $port loops back to [$object getName]"
      }
      dict set visited [$object getId] 1
      lappend flops $object
      incr inversions
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "scan reorder: [$object getName] has no scan output"
      }
      continue
    }
    lappend segments [list $flops $object]
    set flops {}
    if {$kind eq "port"} {
      break
    }
    set inst [$object getInst]
    set out [$inst findITerm [string map {scan_in scan_out} [[$object getMTerm] getName]]]
    set net [$out getNet]
    if {$net eq "NULL"} {
      error "scan reorder: [$inst getName] [[$out getMTerm] getName] has no net"
    }
  }
  return [list $segments [expr {$inversions % 2}]]
}

# clock path
# Port first, the flop's leaf last
proc scan_reorder::clock_path {flop} {
  variable block
  variable path_cache
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan reorder: [$flop getName] has no clock"
  }
  set key [$net getId]
  if {[info exists path_cache($key)]} {
    return $path_cache($key)
  }
  set path {}
  set current $net
  while {1} {
    set bterms [$current getBTerms]
    if {[llength $bterms]} {
      set path [linsert $path 0 [[lindex $bterms 0] getName]]
      break
    }
    set driver [driver $current]
    if {$driver eq ""} {
      error "scan reorder: clock net [$current getName] has no driver"
    }
    set inst [$driver getInst]
    set path [linsert $path 0 [$inst getName]]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "scan reorder: clock of [$flop getName] stops at [$inst getName]"
    }
    set current [$input getNet]
  }
  set path_cache($key) $path
  return $path
}

proc scan_reorder::distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# tree order
# Scan neighbours whose clocks part high in the tree need hold buffers for
# the derate on both branches, so the chain follows the tree. The flops
# driven from one node form a group, as does each subtree below it, and the
# group with the unit nearest to the cursor goes next. A unit is a list of
# clock path, place and flops.
proc scan_reorder::order {units depth cursor} {
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [lindex $unit 0 [expr {$depth + 1}]] $unit
  }

  set ordered {}
  while {[dict size $groups]} {
    set best ""
    set best_distance ""
    dict for {key members} $groups {
      foreach unit $members {
        set gap [distance $cursor [lindex $unit 1]]
        if {$best_distance eq "" || $gap < $best_distance} {
          set best $key
          set best_distance $gap
        }
      }
    }
    set members [dict get $groups $best]
    dict unset groups $best
    if {$best eq ""} {
      set part [leaf_order $members $cursor]
    } else {
      set part [order $members [expr {$depth + 1}] $cursor]
    }
    lappend ordered {*}$part
    set cursor [lindex $part end 1]
  }
  return $ordered
}

# leaf order
# Nearest neighbour from the cursor, then reversals that shorten the path
proc scan_reorder::leaf_order {units cursor} {
  set path {}
  set at $cursor
  while {[llength $units]} {
    set best 0
    set best_distance ""
    set index 0
    foreach unit $units {
      set gap [distance $at [lindex $unit 1]]
      if {$best_distance eq "" || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend path $unit
    set at [lindex $unit 1]
  }

  set count [llength $path]
  set places [list $cursor]
  foreach unit $path {
    lappend places [lindex $unit 1]
  }
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set before [lindex $places [expr {$i - 1}]]
        set first [lindex $places $i]
        set last [lindex $places $j]
        set gain [expr {[distance $before $first] - [distance $before $last]}]
        if {$j < $count} {
          set after [lindex $places [expr {$j + 1}]]
          set gain [expr {$gain + [distance $last $after] - [distance $first $after]}]
        }
        if {$gain > 0} {
          set places [concat [lrange $places 0 [expr {$i - 1}]] [lreverse [lrange $places $i $j]] [lrange $places [expr {$j + 1}] end]]
          set path [concat [lrange $path 0 [expr {$i - 2}]] [lreverse [lrange $path [expr {$i - 1}] [expr {$j - 1}]]] [lrange $path $j end]]
          set improved 1
        }
      }
    }
  }
  return $path
}

# leaf changes and scan wire
proc scan_reorder::figures {flops} {
  variable units_per_micron
  set changes 0
  set length 0
  set previous ""
  foreach flop $flops {
    set leaf [lindex [clock_path $flop] end]
    set place [$flop getLocation]
    if {$previous ne ""} {
      lassign $previous last_leaf last_place
      incr changes [expr {$leaf ne $last_leaf}]
      incr length [distance $place $last_place]
    }
    set previous [list $leaf $place]
  }
  return [list $changes [expr {double($length) / $units_per_micron}]]
}

# fixed end
# The port buffer, or any repeater that serves the end alone, stays in place
# and takes the new last flop.
proc scan_reorder::end_sink {end} {
  set sink $end
  set net [$end getNet]
  while {1} {
    set driver [driver $net]
    if {$driver eq "" || ![repeater [$driver getInst]] || [llength [loads $net]] != 1} {
      return $sink
    }
    set sink [input_of [$driver getInst]]
    set net [$sink getNet]
  }
}

# repeaters left without loads
proc scan_reorder::remove_loose {names} {
  variable block
  set removed 0
  while {[llength $names]} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [loads $net]]} {
      continue
    }
    set driver [driver $net]
    if {$driver eq "" || ![repeater [$driver getInst]]} {
      continue
    }
    set inst [$driver getInst]
    set input [[input_of $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend names [$input getName]
    }
  }
  return $removed
}

# stitch
proc scan_reorder::stitch {head flops end} {
  set sink [end_sink $end]
  set touched {}
  set previous $head
  foreach flop $flops {
    set input [$flop findITerm SI]
    set old [$input getNet]
    if {$old ne $previous} {
      $input disconnect
      $input connect $previous
      lappend touched [$old getName]
    }
    set previous [[$flop findITerm QN] getNet]
  }
  set old [$sink getNet]
  if {$old ne $previous} {
    $sink disconnect
    $sink connect $previous
    lappend touched [$old getName]
  }
  return $touched
}

# chains
proc scan_reorder::run {record_file} {
  variable block
  set chains {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
      lappend chains $chain
    }
  }

  set record [open $record_file w]
  puts $record "# generated by flow/scan_reorder.tcl: chain and flop, in scan order"
  set total {0 0 0 0 0}
  foreach chain [lsort -integer $chains] {
    lassign [trace scan_in\[$chain\]] segments parity
    set before {}
    set after {}
    set touched {}
    foreach segment $segments {
      lassign $segment flops end
      lappend before {*}$flops
      if {[llength $flops] < 2} {
        lappend after {*}$flops
        continue
      }

      # units
      # A synchronizer's second stage stays right behind its first stage,
      # so that the first stage feeds nothing but the next flop.
      set units {}
      set root ""
      for {set index 0} {$index < [llength $flops]} {incr index} {
        set flop [lindex $flops $index]
        set members [list $flop]
        set next [lindex $flops [expr {$index + 1}]]
        if {[info exists ::synchronizer_first] && [string match $::synchronizer_first [$flop getName]]
            && $next ne "" && [$next getName] eq [string map $::synchronizer_next [$flop getName]]} {
          lappend members $next
          incr index
        }
        foreach member $members {
          foreach pattern $::scan_exclude {
            if {[string match $pattern [$member getName]]} {
              error "scan reorder: chain $chain holds [$member getName], which the settings exclude"
            }
          }
          set clock [lindex [clock_path $member] 0]
          if {$root eq ""} {
            set root $clock
          } elseif {$clock ne $root} {
            error "scan reorder: chain $chain holds clocks $root and $clock"
          }
        }
        lappend units [list [clock_path $flop] [$flop getLocation] $members]
      }

      # order and stitch
      set head [[[lindex $flops 0] findITerm SI] getNet]
      set start [driver $head]
      if {$start ne ""} {
        set cursor [[$start getInst] getLocation]
      } else {
        set cursor [[lindex $flops 0] getLocation]
      }
      set order {}
      foreach unit [order $units 0 $cursor] {
        lappend order {*}[lindex $unit 2]
      }
      if {[info exists ::synchronizer_first] && [string match $::synchronizer_first [[lindex $order end] getName]]} {
        error "scan reorder: chain $chain would end a segment on [[lindex $order end] getName]"
      }
      lappend touched {*}[stitch $head $order $end]
      lappend after {*}$order
    }
    set removed [remove_loose $touched]

    # check
    # The chain is traced again and must hold the new order, with its old
    # length and inversion.
    lassign [trace scan_in\[$chain\]] segments traced_parity
    set traced {}
    foreach segment $segments {
      lappend traced {*}[lindex $segment 0]
    }
    if {$traced ne $after || $traced_parity != $parity || [llength $after] != [llength $before]} {
      error "scan reorder: chain $chain does not trace as ordered"
    }

    lassign [figures $before] changes_before length_before
    lassign [figures $after] changes_after length_after
    if {[llength $after]} {
      puts [format "scan reorder: chain %d, %d flops, leaf changes %d to %d, scan wire %.0f to %.0f um, %d repeaters removed" \
        $chain [llength $after] $changes_before $changes_after $length_before $length_after $removed]
    }
    set total [lmap sum $total figure [list $changes_before $changes_after $length_before $length_after $removed] {
      expr {$sum + $figure}
    }]
    foreach flop $after {
      puts $record "$chain [$flop getName]"
    }
  }
  close $record
  puts [format "scan reorder: leaf changes %d to %d, scan wire %.0f to %.0f um, %d repeaters removed" {*}$total]
}

scan_reorder::run $results/6_cts.chains
