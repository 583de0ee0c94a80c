# Spare cells of a placed or routed level against the level's settings
#
# DESIGN names the level, ODB the database. HELD_FLOPS=0 is for a placed
# level, whose spare flops are held only once the tree is built. USED names
# a file of the spares that an ECO took (one name a line), which are checked
# for cell, place and dont_touch but not for their tie-offs.

source flow/asap7.tcl
source flow/$::env(DESIGN).tcl
source flow/spares.tcl
read_db $::env(ODB)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set held_flops [expr {[info exists ::env(HELD_FLOPS)] ? $::env(HELD_FLOPS) : 1}]
set used {}
if {[info exists ::env(USED)] && $::env(USED) ne ""} {
  set file [open $::env(USED)]
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne "" && ![string match #* $line]} {
      lappend used [string trim $line]
    }
  }
  close $file
}
set failures 0

proc fail {message} {
  puts "spare check: $message"
  incr ::failures
}

proc tie_driven {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
      incr drivers
    }
  }
  return [expr {$drivers == 1}]
}

# spares by cluster
set found [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set cluster ""
  dict for {candidate spec} $spare_clusters {
    if {[string match spare_${candidate}_* $name] && [string length $candidate] > [string length $cluster]} {
      set cluster $candidate
    }
  }
  if {$cluster eq ""} {
    fail "$name belongs to no cluster"
    continue
  }
  dict lappend found $cluster $inst
}

dict for {cluster spec} $spare_clusters {
  set expected [dict create]
  foreach {cell count} [spare_gates $cluster] {
    dict incr expected [spare_master_name $cell [dict get $spec vt]] $count
  }
  if {[dict get $spec flops]} {
    dict set expected ${spare_flop}_ASAP7_75t_[dict get $spec vt] [dict get $spec flops]
  }
  set members [expr {[dict exists $found $cluster] ? [dict get $found $cluster] : {}}]
  lassign [spare_centre $cluster] centre_x centre_y

  set counted [dict create]
  set ties 0
  set box {1e18 1e18 -1e18 -1e18}
  foreach inst $members {
    set bbox [$inst getBBox]
    set box [list [expr {min([lindex $box 0], [$bbox xMin])}] [expr {min([lindex $box 1], [$bbox yMin])}] \
      [expr {max([lindex $box 2], [$bbox xMax])}] [expr {max([lindex $box 3], [$bbox yMax])}]]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set is_tie [string match spare_${cluster}_tie* $name]
    set is_flop [string match spare_${cluster}_flop* $name]
    if {$is_tie} {
      incr ties
      if {![string match ${spare_tie}_* $master]} {
        fail "$name is a $master, not a tie cell"
      }
    } else {
      dict incr counted $master
    }

    # held
    if {![$inst isDoNotTouch] && ($held_flops || !$is_flop)} {
      fail "$name is not held (dont_touch)"
    }
    if {$is_tie && ![[[$inst findITerm L] getNet] isDoNotTouch]} {
      fail "the net of $name is not held (dont_touch)"
    }

    # place
    if {[$inst getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
      fail "$name is not placed"
    }
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y) / $micron}]
    if {$distance > $spare_radius} {
      fail "$name lies [format %.1f $distance] um from the centre of cluster $cluster, over $spare_radius"
    }

    # connections
    if {$is_tie || $name in $used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$is_flop} {
        if {$pin eq "D" && ![tie_driven $net]} {
          fail "$name/D is not tied off"
        } elseif {$pin ne "D" && ($net eq "NULL" || [tie_driven $net])} {
          fail "$name/$pin is not connected to its clock, scan enable or chain"
        }
      } elseif {[$iterm isInputSignal]} {
        if {![tie_driven $net]} {
          fail "$name/$pin is not tied off"
        }
      } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        fail "$name/$pin drives [$net getName]"
      }
    }
  }

  # counts
  dict for {master count} $expected {
    set have [expr {[dict exists $counted $master] ? [dict get $counted $master] : 0}]
    if {$have != $count} {
      fail "cluster $cluster holds $have $master, planned $count"
    }
  }
  dict for {master count} $counted {
    if {![dict exists $expected $master]} {
      fail "cluster $cluster holds $count $master, planned none"
    }
  }
  set total 0
  dict for {master count} $counted {
    incr total $count
  }
  puts [format "spares: %-16s %4d cells and %3d tie cells at (%.1f, %.1f) um" $cluster $total $ties \
    [expr {double($centre_x) / $micron}] [expr {double($centre_y) / $micron}]]
  if {[llength $members]} {
    set cells {}
    foreach master [lsort -dictionary [dict keys $counted]] {
      lappend cells "[string map {_ASAP7_75t_R {} _ASAP7_75t_L /L _ASAP7_75t_SL /SL} $master] [dict get $counted $master]"
    }
    puts [format "spares: %-16s map (%.1f, %.1f) to (%.1f, %.1f) um: %s" $cluster \
      {*}[lmap value $box {expr {double($value) / $micron}}] [join $cells ", "]]
  }
}

# ties hold spares only
foreach inst [$block getInsts] {
  if {![string match spare_*_tie* [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm L] getNet] getITerms] {
    if {![string match spare_* [[$iterm getInst] getName]]} {
      fail "[$inst getName] ties [[$iterm getInst] getName], which is no spare"
    }
  }
}

if {$failures} {
  puts "spare check: FAIL ($failures)"
  exit 1
}
puts "spare check: PASS"
