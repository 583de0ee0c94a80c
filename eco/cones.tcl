# Cone copy from a resynthesized netlist into a routed database

# A register is a flop, a clock gate or a block, and registers pair by name up
# to the '$' tag that synthesis appends. A cut is a database net that a copied
# cone drives in place of its old driver.
namespace eval eco {
  variable register_masters {DFF* SDF* ICG* DLL* DHL* ASYNC*}
  variable prefix eco
  variable serial 0
  variable master
  variable pins
  variable driver
  variable loads
  variable inputs {}
  variable border
  variable built
  variable added {}
  variable added_nets {}
  variable detached {}
  variable detached_names {}
  variable anchor
  variable border
  variable inverted
  variable cuts {}
  variable points {}
  variable moved
}

# netlist
# One flat module as synthesis writes it: one cell a statement, buses as
# concatenations with the highest bit first.
proc eco::read_netlist {file} {
  variable master
  variable pins
  variable driver
  variable loads
  variable inputs
  array unset master
  array unset pins
  array unset driver
  array unset loads
  set inputs {}
  set db [ord::get_db]

  set handle [open $file]
  set text [read $handle]
  close $handle

  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output|wire)\s+(\[(\d+):(\d+)\]\s*)?(\S+)} $statement -> kind range high low name]} {
      if {$kind eq "input"} {
        if {$range eq ""} {
          lappend inputs [net_name $name]
        } else {
          for {set bit $low} {$bit <= $high} {incr bit} {
            lappend inputs "[net_name $name]\[$bit\]"
          }
        }
      }
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} [string map {"\n" " "} $statement] -> cell name body]} {
      continue
    }
    if {$cell in {module endmodule assign}} {
      continue
    }
    set name [net_name $name]
    set cell_master [$db findMaster $cell]
    if {$cell_master eq "NULL"} {
      error "eco: no master $cell for $name"
    }
    set master($name) $cell
    set pins($name) {}
    foreach {- pin value} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
      if {[string match "\{*" $value]} {
        set bits [split [string trim $value "{} "] ","]
        set width [llength $bits]
        set index [expr {$width - 1}]
        foreach bit $bits {
          lappend pins($name) "$pin\[$index\]" [net_name $bit]
          incr index -1
        }
      } elseif {$value ne ""} {
        lappend pins($name) $pin [net_name $value]
      }
    }
    foreach {pin net} $pins($name) {
      set mterm [$cell_master findMTerm $pin]
      if {$mterm eq "NULL"} {
        error "eco: $cell has no pin $pin"
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        set driver($net) [list $name $pin]
      } else {
        lappend loads($net) [list $name $pin]
      }
    }
  }
  puts "eco: [array size master] cells read from $file"
}

# A border is a database net by name, or the net that a cut's old driver
# moved to.
proc eco::border_net {block name} {
  variable moved
  if {[string match moved:* $name]} {
    set name [string range $name 6 end]
    if {![info exists moved($name)]} {
      error "eco: $name is no cut"
    }
    return $moved($name)
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: border net $name is not in the database"
  }
  return $net
}

# An escaped Verilog name keeps its brackets in the database behind a
# backslash, as the database's own reader stores it.
proc eco::net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    return [escaped [string range $text 1 end]]
  }
  return $text
}

proc eco::escaped {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc eco::register_key {name} {
  return [lindex [split $name "\$"] 0]
}

proc eco::is_register {cell} {
  variable register_masters
  set cell_master [[ord::get_db] findMaster $cell]
  if {[$cell_master isBlock]} {
    return 1
  }
  foreach pattern $register_masters {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

# database registers by key
proc eco::index_registers {block} {
  variable database_register
  array unset database_register
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[is_register $cell]} {
      set database_register([register_key [$inst getName]]) $inst
    }
  }
}

proc eco::database_register {name} {
  variable database_register
  set key [register_key $name]
  if {[info exists database_register($key)]} {
    return $database_register($key)
  }
  return ""
}

# registers of the new netlist that the database lacks
proc eco::new_registers {} {
  variable master
  set found {}
  foreach name [lsort [array names master]] {
    if {[is_register $master($name)] && [database_register $name] eq ""} {
      lappend found $name
    }
  }
  return $found
}

# changed logic
# Every gate that a border net or a new register reaches, up to the next
# register. The register and block inputs that such gates drive are the
# points whose cones are copied.
proc eco::changed_points {new_registers} {
  variable master
  variable pins
  variable driver
  variable loads
  variable border
  set front {}
  foreach net [array names border] {
    lappend front $net
  }
  foreach name $new_registers {
    foreach {pin net} $pins($name) {
      if {[info exists driver($net)] && [lindex $driver($net) 0] eq $name} {
        lappend front $net
      }
    }
  }
  array set seen {}
  set points {}
  while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    if {![info exists loads($net)]} {
      continue
    }
    foreach load $loads($net) {
      lassign $load name pin
      if {[is_register $master($name)]} {
        lappend points $load
        continue
      }
      foreach {out_pin out_net} $pins($name) {
        if {[info exists driver($out_net)] && $driver($out_net) eq [list $name $out_pin]} {
          lappend front $out_net
        }
      }
    }
  }
  foreach name $new_registers {
    foreach {pin net} $pins($name) {
      if {![info exists driver($net)] || [lindex $driver($net) 0] ne $name} {
        if {$pin ni {CLK}} {
          lappend points [list $name $pin]
        }
      }
    }
  }
  return [lsort -unique $points]
}

# cone copy
# Returns the database net that carries the new netlist's net, building the
# gates in front of it as needed.
proc eco::build {block net} {
  variable master
  variable pins
  variable driver
  variable inputs
  variable border
  variable built
  variable prefix
  variable serial
  variable added
  variable added_nets
  variable inverted
  if {[info exists built($net)]} {
    return $built($net)
  }
  if {[info exists border($net)]} {
    set built($net) [border_net $block $border($net)]
    return $built($net)
  }
  if {[info exists inverted($net)]} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] ${prefix}_[incr serial]]
    lappend added $inst
    set output [odb::dbNet_create $block ${prefix}_net_$serial]
    lappend added_nets $output
    [$inst findITerm A] connect [border_net $block $inverted($net)]
    [$inst findITerm Y] connect $output
    set built($net) $output
    return $output
  }
  if {$net in $inputs} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco: input $net is not in the database"
    }
    set built($net) [$bterm getNet]
    return $built($net)
  }
  if {![info exists driver($net)]} {
    error "eco: net $net has no driver"
  }
  lassign $driver($net) name pin
  if {[is_register $master($name)]} {
    set inst [database_register $name]
    if {$inst eq ""} {
      error "eco: register $name is neither in the database nor new"
    }
    set iterm [$inst findITerm $pin]
    set database_net [$iterm getNet]
    if {$database_net eq "NULL"} {
      set database_net [odb::dbNet_create $block ${prefix}_net_[incr serial]]
      $iterm connect $database_net
      lappend added_nets $database_net
    }
    set built($net) $database_net
    return $database_net
  }

  # gate
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master($name)] ${prefix}_[incr serial]]
  lappend added $inst
  set output [odb::dbNet_create $block ${prefix}_net_$serial]
  lappend added_nets $output
  set built($net) $output
  foreach {gate_pin gate_net} $pins($name) {
    if {$gate_pin eq $pin} {
      [$inst findITerm $gate_pin] connect $output
    } elseif {[info exists driver($gate_net)] && [lindex $driver($gate_net) 0] eq $name} {
      error "eco: gate $name has a second output $gate_pin"
    } else {
      [$inst findITerm $gate_pin] connect [build $block $gate_net]
    }
  }
  return $output
}

# A new register takes the master that the database uses for its kind, as
# the ECO script maps it.
proc eco::add_register {block name cell} {
  variable pins
  variable built
  variable added
  variable added_nets
  variable database_register
  variable driver
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  if {$inst eq "NULL"} {
    error "eco: register $name could not be made"
  }
  lappend added $inst
  set database_register([register_key $name]) $inst
  foreach {pin net} $pins($name) {
    if {[info exists driver($net)] && [lindex $driver($net) 0] eq $name} {
      set output [odb::dbNet_create $block [string map {$ _} $name].$pin]
      lappend added_nets $output
      [$inst findITerm $pin] connect $output
      set built($net) $output
    }
  }
  return $inst
}

# buffer trees
proc eco::is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc eco::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net in front of any buffers that lead to this one.
proc eco::root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Every net of the buffer tree below a root, and the pins that it feeds
# other than buffers.
proc eco::tree {root} {
  set nets {}
  set sinks {}
  set front [list $root]
  while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend front $out
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $nets $sinks]
}

# points
# Points that share a net of the new netlist move onto the copied cone.
# Where they are exactly what a buffer tree of the database feeds, the new
# gate takes over the tree's root instead, and the old driver moves to a net
# of its own, so the tree and its wires stay as they are.
proc eco::connect_points {block points} {
  variable pins
  variable built
  variable detached
  variable detached_names
  variable added
  variable added_nets
  variable prefix
  variable serial
  variable anchor
  variable taken_over 0
  foreach point $points {
    lassign $point name pin
    lappend group([dict get $pins($name) $pin]) $point
  }
  foreach net [lsort [array names group]] {
    set new [build $block $net]
    set iterms {}
    set old_nets {}
    foreach point $group($net) {
      lassign $point name pin
      set iterm [[database_register $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
      }
      lappend iterms $iterm
      if {[$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
      }
    }
    set old_nets [lsort -unique $old_nets]

    # take over
    set new_driver [driver_of $new]
    if {[llength $old_nets] && $new_driver ne "" && [$new_driver getInst] in $added} {
      set root [root [lindex $old_nets 0]]
      lassign [tree $root] tree_nets sinks
      set covered 1
      foreach old $old_nets {
        if {$old ni $tree_nets} {
          set covered 0
        }
      }
      foreach sink $sinks {
        if {$sink ni $iterms && [$sink getInst] ni $added} {
          set covered 0
        }
      }
      set old_driver [driver_of $root]
      if {$covered && $old_driver ne "" && ![llength [$root getBTerms]] && $root ne $new} {
        set moved [odb::dbNet_create $block ${prefix}_net_[incr serial]]
        lappend added_nets $moved
        set readers {}
        foreach iterm [$root getITerms] {
          if {[$iterm getInst] in $added} {
            lappend readers $iterm
          }
        }
        $old_driver disconnect
        $old_driver connect $moved
        foreach iterm $readers {
          $iterm disconnect
          $iterm connect $moved
        }
        foreach iterm [$new getITerms] {
          $iterm disconnect
          $iterm connect $root
        }
        odb::dbNet_destroy $new
        set added_nets [lsearch -all -inline -not -exact $added_nets $new]
        foreach key [array names built] {
          if {$built($key) eq $root} {
            set built($key) $moved
          } elseif {$built($key) eq $new} {
            set built($key) $root
          }
        }
        lappend detached_names [$moved getName]
        set anchor([$new_driver getInst]) [[$old_driver getInst] getLocation]
        incr taken_over
        continue
      }
    }

    # move
    foreach iterm $iterms {
      set old [$iterm getNet]
      if {$old eq $new} {
        continue
      }
      if {$old ne "NULL"} {
        $iterm disconnect
        lappend detached $old
        lappend detached_names [$old getName]
      }
      $iterm connect $new
    }
  }
}

# cuts
# Each cut's old driver first moves to a net of its own, which later cones may
# read. The copied cone then drives the cut, through an inverter where the cut
# holds the complement, or a buffer where the cone ends on an existing net.
proc eco::split_cuts {block} {
  variable cuts
  variable moved
  variable prefix
  variable serial
  variable added_nets
  variable detached_names
  foreach cut $cuts {
    lassign $cut net name polarity
    set root [$block findNet $name]
    if {$root eq "NULL"} {
      error "eco: cut $name is not in the database"
    }
    if {[info exists moved($name)]} {
      error "eco: cut $name is taken twice"
    }
    set old_driver [driver_of $root]
    if {$old_driver eq ""} {
      error "eco: cut $name has no driver"
    }
    set moved_net [odb::dbNet_create $block ${prefix}_net_[incr serial]]
    lappend added_nets $moved_net
    $old_driver disconnect
    $old_driver connect $moved_net
    set moved($name) $moved_net
    lappend detached_names [$moved_net getName]
  }
}

proc eco::drive_cuts {block} {
  variable cuts
  variable added
  variable added_nets
  variable built
  variable prefix
  variable serial
  variable anchor
  foreach cut $cuts {
    lassign $cut net name polarity
    set root [$block findNet $name]
    set new [build $block $net]
    set driver [driver_of $new]
    if {$polarity || $driver eq "" || [$driver getInst] ni $added} {
      set cell [expr {$polarity ? "INVx1_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_[incr serial]]
      lappend added $inst
      [$inst findITerm A] connect $new
      [$inst findITerm Y] connect $root
      continue
    }
    foreach iterm [$new getITerms] {
      $iterm disconnect
      $iterm connect $root
    }
    odb::dbNet_destroy $new
    set added_nets [lsearch -all -inline -not -exact $added_nets $new]
    foreach key [array names built] {
      if {$built($key) eq $new} {
        set built($key) $root
      }
    }
  }
}

# sweep
# Gates whose outputs lost every load go, and so do their nets, back from the
# nets that the points left.
proc eco::sweep {block} {
  variable detached_names
  set removed 0
  set front $detached_names
  while {[llength $front]} {
    set name [lindex $front end]
    set front [lrange $front 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set drivers {}
    set used 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    foreach inst $drivers {
      if {[is_register [[$inst getMaster] getName]]} {
        continue
      }
      set live 0
      set inputs {}
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL"} {
          continue
        }
        if {[$iterm isOutputSignal] && $other ne $net} {
          set live 1
        }
        if {[$iterm isInputSignal]} {
          lappend inputs [$other getName]
        }
      }
      if {$live} {
        continue
      }
      odb::dbInst_destroy $inst
      incr removed
      lappend front {*}$inputs
    }
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# first places
# A gate that took over a buffer tree starts at the old driver. Every other
# new cell starts at the mean of the placed cells that it connects to,
# repeated so that chains of new cells spread between their ends.
proc eco::seed_places {insts} {
  variable anchor
  foreach inst $insts {
    set place($inst) ""
    if {[info exists anchor($inst)]} {
      set place($inst) $anchor($inst)
    }
  }
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $insts {
      if {[info exists anchor($inst)]} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[info exists place($neighbour)]} {
            if {$place($neighbour) eq ""} {
              continue
            }
            lassign $place($neighbour) x y
          } else {
            lassign [$neighbour getLocation] x y
          }
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count} {
        set place($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
  foreach inst $insts {
    if {$place($inst) eq ""} {
      error "eco: [$inst getName] connects to no placed cell"
    }
    $inst setLocation {*}$place($inst)
    $inst setPlacementStatus PLACED
  }
}

# clock leaf
# A new register takes the leaf net of the nearest register that the new
# netlist clocks from the same net.
proc eco::join_clock {block name pin} {
  variable pins
  variable loads
  variable master
  set clock [dict get $pins($name) $pin]
  set inst [database_register $name]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach load $loads($clock) {
    lassign $load other other_pin
    if {$other eq $name || ![string match DFF* $master($other)]} {
      continue
    }
    set peer [database_register $other]
    if {$peer eq "" || $peer eq $inst} {
      continue
    }
    set leaf [[$peer findITerm $other_pin] getNet]
    if {$leaf eq "NULL"} {
      continue
    }
    lassign [$peer getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf found for $name"
  }
  [$inst findITerm $pin] connect $best
  return [$best getName]
}

# scan chain
# The new flop goes into a chain right after the nearest scan flop that the
# new netlist clocks from the same net and that has a successor, so the chain
# stays in one clock domain. It takes that flop's scan enable.
proc eco::join_chain {block name} {
  variable pins
  variable loads
  variable master
  set inst [database_register $name]
  set clock [dict get $pins($name) CLK]
  set peers {}
  foreach load $loads($clock) {
    lassign $load other other_pin
    set peer [database_register $other]
    if {$other ne $name && $peer ne "" && [string match DFF* $master($other)]} {
      lappend peers $peer
    }
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach other $peers {
    if {![string match SDF* [[$other getMaster] getName]]} {
      continue
    }
    set out [[$other findITerm QN] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set successor ""
    foreach iterm [$out getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        set successor $iterm
      }
    }
    if {$successor eq ""} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best [list $other $successor]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no scan chain near [$inst getName]"
  }
  lassign $best previous successor
  $successor disconnect
  [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
  $successor connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
  return [$previous getName]
}
