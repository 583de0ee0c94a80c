# Spare cells: clusters of tied-off gates and flops beside the logic they can serve
#
# A cluster's cells are named spare_CLUSTER_CELL_N, spare_CLUSTER_flopN and
# spare_CLUSTER_tieN (its tie cells, which drive nets spare_CLUSTER_tieN_low).
# The settings give each cluster as a dict: anchors (name patterns of the
# registers that it sits beside), window (optional, the anchors' x range in
# um), units (copies of spare_unit), gates (cells and counts beyond those),
# flops, clock (the port that clocks its flops) and vt, the threshold of its
# cells unless a cell names its own. Every input of a spare takes a tie-low
# net of its cluster, and a gate's output stays open.

# A cell in the settings may carry its own threshold (OR2x2/L), else it
# takes the cluster's.
proc spare_master_name {cell vt} {
  if {[regexp {^(.*)/(.*)$} $cell -> name own_vt]} {
    return ${name}_ASAP7_75t_$own_vt
  }
  return ${cell}_ASAP7_75t_$vt
}

proc spare_master {cell vt} {
  set master [[ord::get_db] findMaster [spare_master_name $cell $vt]]
  if {$master eq "NULL"} {
    error "spares: no cell [spare_master_name $cell $vt]"
  }
  return $master
}

# cells and counts of a cluster's gates
proc spare_gates {cluster} {
  set spec [dict get $::spare_clusters $cluster]
  set gates [dict create]
  for {set unit 0} {$unit < [dict get $spec units]} {incr unit} {
    foreach {cell count} $::spare_unit {
      dict incr gates $cell $count
    }
  }
  foreach {cell count} [dict get $spec gates] {
    dict incr gates $cell $count
  }
  return $gates
}

# mean place of the cells that a cluster's anchors name
proc spare_centre {cluster} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set window {-1e9 1e9}
  if {[dict exists $::spare_clusters $cluster window]} {
    set window [dict get $::spare_clusters $cluster window]
  }
  set sum_x 0.0
  set sum_y 0.0
  set found 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern [dict get $::spare_clusters $cluster anchors] {
      lassign [$inst getLocation] x y
      if {[string match $pattern $name] && $x >= [lindex $window 0] * $micron && $x < [lindex $window 1] * $micron} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr found
        break
      }
    }
  }
  if {!$found} {
    error "spares: the anchors of cluster $cluster name no cell"
  }
  return [list [expr {round($sum_x / $found)}] [expr {round($sum_y / $found)}]]
}

# A new tie cell takes every spare_tie_loads inputs. Tie cells and nets are
# held once every spare is connected, so that repair neither buffers nor
# merges them.
proc spare_tie_net {cluster} {
  set block [ord::get_db_block]
  set count [expr {[info exists ::spare_tie_used($cluster)] ? $::spare_tie_used($cluster) : 0}]
  set index [expr {$count / $::spare_tie_loads}]
  set name spare_${cluster}_tie$index
  set net [$block findNet ${name}_low]
  if {$net eq "NULL"} {
    set tie [odb::dbInst_create $block [spare_master $::spare_tie [dict get $::spare_clusters $cluster vt]] $name]
    set net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $net
  }
  set ::spare_tie_used($cluster) [expr {$count + 1}]
  return $net
}

# every spare of a cluster, each tie cell in the middle of its loads, so
# that the tie nets stay short
proc spare_members {cluster} {
  set block [ord::get_db_block]
  set members {}
  set seen [dict create]
  for {set index 0} {[set tie [$block findInst spare_${cluster}_tie$index]] ne "NULL"} {incr index} {
    set loads {}
    foreach iterm [[[$tie findITerm L] getNet] getITerms] {
      set inst [$iterm getInst]
      if {$inst ne $tie && ![dict exists $seen $inst]} {
        dict set seen $inst 1
        lappend loads $inst
      }
    }
    set half [expr {[llength $loads] / 2}]
    lappend members {*}[lrange $loads 0 [expr {$half - 1}]] $tie {*}[lrange $loads $half end]
  }
  return $members
}

# Scan step: the flops, created before the chains are stitched, with D tied
# and SE on the scan enable. They are sinks of the clock tree like any flop.
proc create_spare_flops {scan_enable} {
  set block [ord::get_db_block]
  set flops {}
  dict for {cluster spec} $::spare_clusters {
    set clock_net [[$block findBTerm [dict get $spec clock]] getNet]
    set master [spare_master $::spare_flop [dict get $spec vt]]
    for {set index 0} {$index < [dict get $spec flops]} {incr index} {
      set flop [odb::dbInst_create $block $master spare_${cluster}_flop$index]
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm SE] connect $scan_enable
      [$flop findITerm D] connect [spare_tie_net $cluster]
      lappend flops $flop
    }
  }
  return $flops
}

# Placement step: the gates, created once the design is placed, and every
# spare of a cluster laid out in a block at half density around its centre.
# The legal placement that follows takes them to sites. The scan step lays
# out its flops alone, with with_gates 0.
proc place_spares {with_gates} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set micron [$block getDbUnitsPerMicron]
  lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] \
    [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] core_x0 core_y0 core_x1 core_y1
  set created 0
  dict for {cluster spec} $::spare_clusters {
    set vt [dict get $spec vt]
    foreach {cell count} [expr {$with_gates ? [spare_gates $cluster] : {}}] {
      set master [spare_master $cell $vt]
      for {set index 0} {$index < $count} {incr index} {
        set name spare_${cluster}_[string tolower [string map {/ _} $cell]]_$index
        if {[$block findInst $name] ne "NULL"} {
          continue
        }
        set gate [odb::dbInst_create $block $master $name]
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [spare_tie_net $cluster]
          }
        }
        $gate setDoNotTouch 1
        incr created
      }
    }

    # block
    set members [spare_members $cluster]
    set width 0
    foreach inst $members {
      incr width [expr {2 * [[$inst getMaster] getWidth]}]
    }
    set rows [expr {max(1, round(sqrt(double($width) / $row_height)))}]
    set row_width [expr {$width / $rows + 1}]
    lassign [spare_centre $cluster] centre_x centre_y
    set x0 [expr {max($core_x0, min($core_x1 - $row_width, $centre_x - $row_width / 2))}]
    set y0 [expr {max($core_y0, min($core_y1 - ($rows + 1) * $row_height, $centre_y - $rows * $row_height / 2))}]
    set x0 [expr {$core_x0 + ($x0 - $core_x0) / $site_width * $site_width}]
    set y0 [expr {$core_y0 + ($y0 - $core_y0) / $row_height * $row_height}]
    set x $x0
    set y $y0
    foreach inst $members {
      set step [expr {2 * [[$inst getMaster] getWidth]}]
      if {$x + $step > $x0 + $row_width} {
        set x $x0
        incr y $row_height
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x $step
    }
    if {$with_gates} {
      foreach inst $members {
        if {[string match spare_${cluster}_tie* [$inst getName]]} {
          $inst setDoNotTouch 1
          [[$inst findITerm L] getNet] setDoNotTouch 1
        }
      }
    }
    puts "spares: cluster $cluster, [llength $members] cells at ([format %.1f [expr {double($centre_x) / $micron}]], [format %.1f [expr {double($centre_y) / $micron}]]) um"
  }
  puts "spares: $created gates created"
}

# Tree step: the flops are held once the tree serves them. Before that a
# held flop would stop the tree builder.
proc hold_spare_flops {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "spares: $held more cells held"
}
